# Idle power of the whole block: the top's own cells and all four partitions,
# from both levels' final netlists and parasitics

IDLE_TOP_DIR ?= build/bcc_top_eco
IDLE_CHANNEL_DIR ?= build/bcc_channel_eco
IDLE_VIEWS_DIR ?= $(IDLE_CHANNEL_DIR)/views
IDLE_SOURCES ?= build/eco/src
IDLE_DESIGN ?= build/eco/design.json
IDLE_BLOCK_JOBS ?= 4
IDLE_BLOCK_OUT := build/idle_power/block

# Stages that make the sources and databases; empty checks them as they stand
IDLE_BLOCK_TARGETS ?= eco-src eco-top

IDLE_BLOCK = $(PYTHON) scripts/checks/check_idle_power_block.py --top $(IDLE_TOP_DIR) \
  --channel $(IDLE_CHANNEL_DIR) --views $(IDLE_VIEWS_DIR) --design $(IDLE_DESIGN) --sources $(IDLE_SOURCES) \
  --jobs $(IDLE_BLOCK_JOBS)

.PHONY: idle-power-block fault-idle-power-block-bad fault-idle-power-block-crash idle-power-block-breakdown

idle-power-block: $(IDLE_BLOCK_TARGETS)
	$(call own_check,idle_power_block,$(IDLE_BLOCK) --out $(IDLE_BLOCK_OUT),^FAIL idle_power bcc_top block: )

# The check listed in signoff/pending, unable to run (no top netlist): make must stop
fault-idle-power-block-crash:
	@mkdir -p $(FAULTS_OUT)
	@if $(MAKE) --no-print-directory idle-power-block IDLE_BLOCK_TARGETS= IDLE_TOP_DIR=$(FAULTS_OUT)/no_top \
	  > $(FAULTS_OUT)/idle_power_block_crash.log 2>&1; then \
	  cat $(FAULTS_OUT)/idle_power_block_crash.log; echo "idle-power-block: make went on past a check that could not run"; exit 1; fi
	@grep -q '^FAIL idle_power: no netlist' $(FAULTS_OUT)/idle_power_block_crash.log \
	  || { cat $(FAULTS_OUT)/idle_power_block_crash.log; echo "idle-power-block: failed for another reason"; exit 1; }
	@echo "idle-power-block: stopped make as expected when the check could not run"

# Full load and the flyback swapped, so the idle window is the busy one and
# must come out at 100% of full load or more. The Verilator model is reused.
fault-idle-power-block-bad: $(IDLE_BLOCK_TARGETS)
	$(call expect_failure,idle_power_block,$(IDLE_BLOCK) --out $(IDLE_BLOCK_OUT)_swapped \
	  --window full=flyback_start_ns:flyback_end_ns --window flyback=full_start_ns:full_end_ns,FAIL idle_power bcc_top block: .*flyback [1-9][0-9][0-9][0-9]*\.[0-9]*%)

# The top's own cells by unit and by clock tree, clock pins and data, from the
# check's activity. A verdict over the limit is not an error here.
IDLE_BLOCK_BREAKDOWN := build/idle_breakdown/block

idle-power-block-breakdown: $(IDLE_BLOCK_TARGETS)
	@mkdir -p $(IDLE_BLOCK_BREAKDOWN)
	-$(IDLE_BLOCK) --out $(IDLE_BLOCK_OUT) > $(IDLE_BLOCK_BREAKDOWN)/window.log 2>&1
	@grep '^\(PASS\|FAIL\) idle_power bcc_top block:' $(IDLE_BLOCK_BREAKDOWN)/window.log \
	  || { cat $(IDLE_BLOCK_BREAKDOWN)/window.log; echo "idle-power-block-breakdown: the windows were not measured"; exit 1; }
	POWER_ODB=$(IDLE_TOP_DIR)/final.odb POWER_SDC=$(IDLE_TOP_DIR)/final.sdc \
	  POWER_SPEF=$(IDLE_TOP_DIR)/parasitics/typical.spef POWER_MACROS="" \
	  POWER_LIBERTY=$(IDLE_VIEWS_DIR)/bcc_channel_typical.lib POWER_SCOPE=TOP/bcc_tb/dut \
	  BREAKDOWN_DIR=$(IDLE_BLOCK_BREAKDOWN) \
	  POWER_WINDOWS="$(foreach window,full blank flyback,$(window) $(IDLE_BLOCK_OUT)/vcd/$(window).vcd)" \
	  openroad -no_init -no_splash -threads 2 -exit scripts/power/window_breakdown.tcl \
	  > $(IDLE_BLOCK_BREAKDOWN)/breakdown.log 2>&1 \
	  || { tail -n 20 $(IDLE_BLOCK_BREAKDOWN)/breakdown.log; echo "idle-power-block-breakdown failed"; exit 1; }
	@cat $(IDLE_BLOCK_BREAKDOWN)/flyback.breakdown.txt
