# Idle power of the routed partition against full load

PYTHON ?= python3
CHANNEL_FINAL_DIR ?= build/bcc_channel
POWER_OUT := build/idle_power

.PHONY: idle-power fault-idle-power-bad

idle-power:
	$(PYTHON) scripts/checks/check_idle_power.py $(CHANNEL_FINAL_DIR) \
	  --out $(POWER_OUT)/$(notdir $(CHANNEL_FINAL_DIR))

# Full load and the flyback swapped, so the idle window is the busy one and
# must come out at 100% of full load or more.
# The Verilator model of the same netlist is reused.
fault-idle-power-bad:
	@mkdir -p $(POWER_OUT)/faults
	@if $(PYTHON) scripts/checks/check_idle_power.py $(CHANNEL_FINAL_DIR) --out $(POWER_OUT)/faults/swapped \
	  --window full=flyback_start_ns:flyback_end_ns --window flyback=full_start_ns:full_end_ns \
	  > $(POWER_OUT)/faults/swapped.log 2>&1; then \
	  cat $(POWER_OUT)/faults/swapped.log; echo "idle-power passed with the windows swapped"; exit 1; fi
	@grep 'FAIL idle_power .*flyback [1-9][0-9][0-9][0-9]*\.[0-9]%' $(POWER_OUT)/faults/swapped.log \
	  || { cat $(POWER_OUT)/faults/swapped.log; echo "idle-power failed for another reason"; exit 1; }
	@echo "idle-power: failed as expected with the windows swapped"

# Power of each window by unit and by clock tree, clock pins and data
# The idle-power check dumps the windows' activity, and its verdict line
# shows that it measured them. A verdict over the limit is not an error here.
BREAKDOWN_OUT := build/idle_breakdown/$(notdir $(CHANNEL_FINAL_DIR))

.PHONY: idle-power-breakdown

idle-power-breakdown:
	@mkdir -p $(BREAKDOWN_OUT)
	-$(PYTHON) scripts/checks/check_idle_power.py $(CHANNEL_FINAL_DIR) --out $(BREAKDOWN_OUT)/window \
	  > $(BREAKDOWN_OUT)/window.log 2>&1
	@grep '^\(PASS\|FAIL\) idle_power bcc_channel:' $(BREAKDOWN_OUT)/window.log \
	  || { cat $(BREAKDOWN_OUT)/window.log; echo "idle-power-breakdown: the windows were not measured"; exit 1; }
	POWER_ODB=$(CHANNEL_FINAL_DIR)/final.odb POWER_SDC=$(CHANNEL_FINAL_DIR)/final.sdc \
	  POWER_SPEF=$(CHANNEL_FINAL_DIR)/parasitics/typical.spef POWER_MACROS="fakeram7_128x64 fakeram7_256x32" \
	  POWER_SCOPE=TOP/bcc_tb/dut/u_ch0 BREAKDOWN_DIR=$(BREAKDOWN_OUT) \
	  POWER_WINDOWS="$(foreach window,full blank flyback,$(window) $(BREAKDOWN_OUT)/window/vcd/$(window).vcd)" \
	  openroad -no_init -no_splash -threads 2 -exit scripts/power/window_breakdown.tcl \
	  > $(BREAKDOWN_OUT)/breakdown.log 2>&1 \
	  || { tail -n 20 $(BREAKDOWN_OUT)/breakdown.log; echo "idle-power-breakdown failed"; exit 1; }
	@cat $(BREAKDOWN_OUT)/flyback.breakdown.txt

# Buffers on the ring's write data path of a placed or routed partition
WRITE_PATH_ODB ?= $(CHANNEL_FINAL_DIR)/final.odb

.PHONY: write-path-buffers

write-path-buffers:
	BUFFER_ODB=$(WRITE_PATH_ODB) openroad -no_init -no_splash -threads 4 -exit scripts/power/write_path_buffers.tcl
