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
