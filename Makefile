# Catshark-BCC: tests, own checks, sign-off and the physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci

PYTHON ?= python3
OPENROAD ?= openroad
# Layout stages run with address-space randomization off. Some of the tools'
# containers are ordered by pointer, so a session that allocates at other
# addresses can visit nets and cells in another order and write another
# database from the same inputs.
FLOW_OPENROAD ?= setarch $(shell uname -m) --addr-no-randomize $(OPENROAD)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 2

# Partition placement at the recorded runs' 4 threads, whatever the environment
# holds, because OpenROAD repeats a database only at the same thread count. The
# top's front half and the back end fix theirs in the flow.
FLOW_THREADS := 4

# Databases and netlists that the own checks read, and the stages that make
# them, brought up to date first; an empty stage checks a build as it stands
CHANNEL_SYNTH ?= build/bcc_channel/synth.v
CHANNEL_START_ODB ?= build/bcc_channel/2_3_scan.odb
CHANNEL_PLACED_ODB ?= build/bcc_channel/3_place.odb
CHANNEL_PLACE_TARGET ?= channel-place
CHANNEL_FINAL_TARGET ?= channel-final
TOP_SYNTH ?= build/bcc_top/synth.v
TOP_SYNTH_TARGET ?= top-synth
TOP_PLACED_ODB ?= build/bcc_top/3_place.odb
TOP_PLACE_TARGET ?= top-place
TOP_FINAL_TARGET ?= top-final
FAULTS_OUT := build/faults

# Physical flow
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
-include flow/top.mk
-include flow/backend.mk
-include mk/*.mk

OPENROAD_PY := $(OPENROAD) -python -no_splash -exit

# Function checks in CI, coverage from the RTL freeze on
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# An own check whose miss stands in signoff/pending reports it as open and
# lets the run go on, as signoff does with its own pending rows.
# A check listed in signoff/pending may fail only with its measured verdict,
# given as $(3), so that a check that could not run still stops make.
define own_check
	@echo "== $(1)"
	@mkdir -p build/checks/logs
	@{ $(2) ; } 2>&1 | tee build/checks/logs/$(1).log || { if grep -q '^$(1)[[:space:]]' signoff/pending 2>/dev/null \
	  && [ -n '$(3)' ] && grep -q '$(3)' build/checks/logs/$(1).log; then \
	  echo "open: $(1) is listed in signoff/pending"; else exit 1; fi; }
endef

# A check run on a deliberately bad input must fail with its message.
define expect_failure
	@echo "== $(1) on a bad input"
	@mkdir -p $(FAULTS_OUT)
	@if $(2) > $(FAULTS_OUT)/$(1).log 2>&1; then \
	  cat $(FAULTS_OUT)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(FAULTS_OUT)/$(1).log \
	  || { cat $(FAULTS_OUT)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): failed as expected with '$(3)'"
endef

.PHONY: ci test sim signoff signoff-1.2.1 signoff-function signoff-function-channel signoff-function-top \
        signoff-early signoff-early-channel signoff-early-top signoff-bcc_channel signoff-bcc_top own-checks \
        check-floorplan check-slvt check-slvt-final check-channels check-idle-power check-clock-tree \
        check-bus-plan check-flat-timing faults faults-ci fault-floorplan fault-slvt fault-channels \
        fault-idle-power fault-clock-tree fault-bus-plan fault-flat-timing

# The function runs and the partition's flow are the long legs, so they come
# first for make -j
ci: signoff-function signoff-early ci-eco check-floorplan check-slvt faults-ci xstate-sim fault-xstate-sim \
    fault-xstate-feed-ready fault-warp-row fault-idle-power-block-crash test

# Reference model
test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# Testbench on the RTL of the top
sim:
	$(SIGNOFF) run signoff/bcc_top.toml --only bench --out build/sim/bcc_top -j $(SIGNOFF_JOBS)

# Sign-off in CI: the sources and the bench at both levels, side by side under make -j
FUNCTION_JOBS_CHANNEL ?= $(SIGNOFF_JOBS)
FUNCTION_JOBS_TOP ?= $(SIGNOFF_JOBS)

signoff-function: signoff-function-top signoff-function-channel

signoff-function-channel:
	$(SIGNOFF) run signoff/bcc_channel.toml --only $(CI_FUNCTION_CHECKS) \
	  --out build/signoff_ci/bcc_channel.function -j $(FUNCTION_JOBS_CHANNEL)

signoff-function-top:
	$(SIGNOFF) run signoff/bcc_top.toml --only $(CI_FUNCTION_CHECKS) \
	  --out build/signoff_ci/bcc_top.function -j $(FUNCTION_JOBS_TOP)

# Partition through placement, and the top's netlist on the partition's views
.PHONY: channel-flow top-netlist
channel-flow: $(CHANNEL_PLACE_TARGET)
top-netlist: $(TOP_SYNTH_TARGET)

# Constraints and taps before routing, each level as soon as it is placed or synthesized
signoff-early: signoff-early-channel signoff-early-top

signoff-early-channel: channel-flow
	$(SIGNOFF) run signoff/bcc_channel.toml --early $(CHANNEL_PLACED_ODB) \
	  --out build/signoff_ci/bcc_channel.early -j $(SIGNOFF_JOBS)

signoff-early-top: top-netlist
	$(SIGNOFF) run signoff/bcc_top.toml --early $(TOP_SYNTH) \
	  --out build/signoff_ci/bcc_top.early -j $(SIGNOFF_JOBS)

# Whole runs, recorded
signoff-bcc_channel: channel-views power-sources
	$(SIGNOFF) run signoff/bcc_channel.toml --record -j $(SIGNOFF_JOBS)

# The top's whole run reads the routed partition's views and the partition's
# verdict; CI's runs keep the placed partition's abstract, the configuration's default
signoff-bcc_top: signoff-bcc_channel top-final power-sources
	$(SIGNOFF) run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views --record -j $(SIGNOFF_JOBS)

# Whole sign-off from a clean checkout: release 1.4, with release 1.2.1's
# partition rebuilt under it (mk/eco_signoff.mk). Under make -j3 or more, the partition's
# runs and own checks go on while the top is built.
signoff: signoff-1.4

# Release 1.2.1 alone, recorded
signoff-1.2.1: signoff-bcc_channel signoff-bcc_top flat-gds own-checks faults \
         scan-sim-final xstate-sim sim-faults-final

own-checks: check-floorplan check-slvt-final check-channels check-idle-power check-clock-tree \
            check-bus-plan check-flat-timing

# Own checks of the targets that signoff doesn't measure
check-floorplan: channel-flow
	$(call own_check,floorplan,$(OPENROAD_PY) scripts/checks/check_floorplan.py \
	  --start $(CHANNEL_START_ODB) $(CHANNEL_PLACED_ODB) 2>&1 | grep -v ORD-0039)

check-slvt: channel-flow top-netlist
	$(call own_check,slvt_share,$(PYTHON) scripts/checks/check_slvt.py $(CHANNEL_SYNTH) \
	  && $(PYTHON) scripts/checks/check_slvt.py $(TOP_SYNTH))

check-slvt-final: $(TOP_FINAL_TARGET)
	$(call own_check,slvt_share,$(PYTHON) scripts/checks/check_slvt.py $(CHANNEL_BUILD)/final.v \
	  && $(PYTHON) scripts/checks/check_slvt.py $(TOP_BUILD)/final.v)

check-channels: $(TOP_PLACE_TARGET)
	$(call own_check,channel_widths,$(OPENROAD_PY) scripts/checks/check_channels.py $(TOP_PLACED_ODB) \
	  2>&1 | grep -v ORD-0039)

check-idle-power: $(CHANNEL_FINAL_TARGET)
	$(call own_check,idle_power,$(PYTHON) scripts/checks/check_idle_power.py $(CHANNEL_FINAL_DIR))

check-clock-tree: $(TOP_FINAL_TARGET)
	$(call own_check,clock_tree_channel,$(PYTHON) scripts/checks/check_clock_tree.py --level bcc_channel \
	  --build $(CHANNEL_BUILD) --out build/checks/clock_tree/bcc_channel)
	$(call own_check,clock_tree_top,$(PYTHON) scripts/checks/check_clock_tree.py --level bcc_top \
	  --build $(TOP_BUILD) --views $(CHANNEL_VIEW_DIR) --out build/checks/clock_tree/bcc_top)

check-bus-plan: $(TOP_FINAL_TARGET)
	$(call own_check,bus_plan,$(PYTHON) scripts/checks/check_bus_plan.py $(TOP_BUILD) $(CHANNEL_VIEW_DIR))

check-flat-timing: $(TOP_FINAL_TARGET)
	$(call own_check,flat_timing,$(PYTHON) scripts/checks/check_flat_timing.py $(TOP_BUILD) $(CHANNEL_BUILD))

# Each own check seen to fail on a bad input
faults-ci: fault-floorplan fault-slvt
faults: faults-ci fault-channels fault-idle-power fault-clock-tree fault-bus-plan fault-flat-timing

fault-floorplan: channel-flow
	@mkdir -p $(FAULTS_OUT)
	$(OPENROAD_PY) tests/faults/turn_macro.py $(CHANNEL_PLACED_ODB) $(FAULTS_OUT)/channel_turned.odb \
	  2>&1 | grep -v ORD-0039
	$(call expect_failure,floorplan,$(OPENROAD_PY) scripts/checks/check_floorplan.py \
	  --start $(CHANNEL_START_ODB) $(FAULTS_OUT)/channel_turned.odb,FAIL macro_orientation)

fault-slvt:
	$(call expect_failure,slvt_share,$(PYTHON) scripts/checks/check_slvt.py tests/faults/slvt_heavy.v,FAIL slvt)

fault-channels: $(TOP_PLACE_TARGET)
	@mkdir -p $(FAULTS_OUT)
	$(OPENROAD_PY) tests/faults/widen_channel.py $(TOP_PLACED_ODB) $(FAULTS_OUT)/top_wide_channel.odb \
	  2>&1 | grep -v ORD-0039
	$(call expect_failure,channel_widths,$(OPENROAD_PY) scripts/checks/check_channels.py \
	  $(FAULTS_OUT)/top_wide_channel.odb,FAIL channel)

fault-idle-power: fault-idle-power-bad

# The bad-input run reuses the check's Verilator model, so the two never run at once
fault-idle-power-bad: $(CHANNEL_FINAL_TARGET) | check-idle-power

fault-clock-tree: $(CHANNEL_FINAL_TARGET)
	$(call expect_failure,clock_tree,$(PYTHON) scripts/checks/check_clock_tree.py --level bcc_channel \
	  --build $(CHANNEL_BUILD) --corners slow --modes func --sdc func=tests/faults/clock_slew_tight.sdc \
	  --out $(FAULTS_OUT)/clock_tree,FAIL clock_tree slew)

fault-bus-plan: $(TOP_FINAL_TARGET)
	@mkdir -p $(FAULTS_OUT)
	$(OPENROAD_PY) tests/faults/cut_bus_wire.py $(TOP_BUILD)/final.odb $(FAULTS_OUT)/top_bus_cut.odb \
	  2>&1 | grep -v ORD-0039
	$(call expect_failure,bus_plan,$(PYTHON) scripts/checks/check_bus_plan.py $(TOP_BUILD) $(CHANNEL_VIEW_DIR) \
	  --database $(FAULTS_OUT)/top_bus_cut.odb --out $(FAULTS_OUT)/bus_plan --table $(FAULTS_OUT)/bus_plan.rst,without a routed wire)

fault-flat-timing: $(TOP_FINAL_TARGET)
	@mkdir -p $(FAULTS_OUT)
	$(PYTHON) tests/faults/strip_spef.py $(CHANNEL_BUILD)/parasitics/slow.spef $(FAULTS_OUT)/channel_one_net.spef
	$(call expect_failure,flat_timing,$(PYTHON) scripts/checks/check_flat_timing.py $(TOP_BUILD) $(CHANNEL_BUILD) \
	  --corners slow --modes func --instance-spef u_ch2=$(FAULTS_OUT)/channel_one_net.spef \
	  --out $(FAULTS_OUT)/flat_timing,drivers without parasitics)
