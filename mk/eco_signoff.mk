# Release 1.4 sign-off: release 1.2.1's partition rebuilt and checked, the
# partition's ECO, a new run of the top on the patched sources, sign-off of
# both configurations and every own check on their databases
#
# make signoff runs all of it from a clean checkout. Release 1.2.1 alone stays
# runnable as make signoff-1.2.1.

RELEASE_CHECKSUMS := runs/stage_checksums_1.2.1.txt
RELEASE_START_OUT := build/checks/release_start
ECO_CHECKS_OUT := build/checks/eco
# Checks a sign-off run takes at once; a default, not a make argument, since
# make passes its arguments to every stage's environment
RELEASE_SIGNOFF_JOBS ?= 4

.PHONY: signoff-1.4 release-start-channel release-start-top signoff-bcc_channel_eco signoff-bcc_top_eco \
        signoff-rebuilt-bcc_channel signoff-rebuilt-bcc_top eco-own-checks eco-check-idle-power \
        eco-check-clock-tree eco-check-bus-plan eco-check-flat-timing eco-check-slvt eco-check-channels \
        eco-scan-sim eco-xstate-sim eco-faults eco-fault-idle-power eco-fault-channels eco-fault-clock-tree \
        eco-fault-bus-plan eco-fault-flat-timing eco-idle-power-breakdown eco-idle-power-compare \
        eco-handoff-readback eco-power-sources

# The rebuilt release databases against the committed checksums of release
# 1.2.1, each level before its ECO starts
release-start-channel: $(CHANNEL_FINAL_TARGET)
	@mkdir -p $(RELEASE_START_OUT)
	$(PYTHON) scripts/flow/stage_checksums.py --build build --levels $(CHANNEL) --against $(RELEASE_CHECKSUMS) \
	  --out $(RELEASE_START_OUT)/$(CHANNEL).txt

release-start-top: $(TOP_FINAL_TARGET)
	@mkdir -p $(RELEASE_START_OUT)
	$(PYTHON) scripts/flow/stage_checksums.py --build build --levels $(TOP) --against $(RELEASE_CHECKSUMS) \
	  --out $(RELEASE_START_OUT)/$(TOP).txt

$(ECO_CHANNEL_BUILD)/stamps/cells: release-start-channel

# Release 1.2.1's configurations on the rebuilt databases, not recorded, so
# that their record check holds the figures to release 1.2.1's
signoff-rebuilt-bcc_channel: channel-views power-sources
	$(SIGNOFF) run signoff/bcc_channel.toml -j $(RELEASE_SIGNOFF_JOBS)

signoff-rebuilt-bcc_top: signoff-rebuilt-bcc_channel top-final power-sources
	$(SIGNOFF) run signoff/bcc_top.toml -D channel_views=build/bcc_channel/views -j $(RELEASE_SIGNOFF_JOBS)

# Feed points of the drop runs from the new top's grid, which is the
# released one. The top's later stages wait for this make, so that two makes
# never build the same stage.
eco-power-sources: $(ECO_VIEW_LEF) eco-src
	$(MAKE) --no-print-directory power-sources $(ECO_TOP_VARS)

eco-top eco-top-place: eco-power-sources

# Both configurations, recorded
signoff-bcc_channel_eco: $(ECO_VIEW_LEF) eco-src eco-power-sources
	$(SIGNOFF) run signoff/bcc_channel_eco.toml --record -j $(RELEASE_SIGNOFF_JOBS)

signoff-bcc_top_eco: signoff-bcc_channel_eco eco-top
	$(SIGNOFF) run signoff/bcc_top_eco.toml --record -j $(RELEASE_SIGNOFF_JOBS)

# Own checks on the databases of both levels
eco-own-checks: eco-check-idle-power idle-power-block eco-check-clock-tree eco-check-bus-plan eco-check-flat-timing \
                eco-check-slvt eco-check-channels eco-scan-sim eco-xstate-sim check-floorplan

eco-check-idle-power: $(ECO_CHANNEL_BUILD)/final.gds
	$(call own_check,idle_power,$(PYTHON) scripts/checks/check_idle_power.py $(ECO_CHANNEL_BUILD) \
	  --out build/idle_power/$(CHANNEL)_eco)

eco-check-clock-tree: $(ECO_VIEW_LEF) eco-top
	$(call own_check,clock_tree_channel,$(PYTHON) scripts/checks/check_clock_tree.py --level $(CHANNEL) \
	  --build $(ECO_CHANNEL_BUILD) --out $(ECO_CHECKS_OUT)/clock_tree/$(CHANNEL))
	$(call own_check,clock_tree_top,$(PYTHON) scripts/checks/check_clock_tree.py --level $(TOP) \
	  --build $(ECO_TOP_BUILD) --views $(ECO_VIEW_DIR) --out $(ECO_CHECKS_OUT)/clock_tree/$(TOP))

eco-check-bus-plan: $(ECO_VIEW_LEF) eco-top
	$(call own_check,bus_plan,$(PYTHON) scripts/checks/check_bus_plan.py $(ECO_TOP_BUILD) $(ECO_VIEW_DIR) \
	  --out $(ECO_CHECKS_OUT)/bus_plan --table runs/bus_plan_1.4.rst)

eco-check-flat-timing: $(ECO_VIEW_LEF) eco-top
	$(call own_check,flat_timing,$(PYTHON) scripts/checks/check_flat_timing.py $(ECO_TOP_BUILD) $(ECO_CHANNEL_BUILD) \
	  --out $(ECO_CHECKS_OUT)/flat_timing)

eco-check-slvt: $(ECO_CHANNEL_BUILD)/final.gds eco-top
	$(call own_check,slvt_share,$(PYTHON) scripts/checks/check_slvt.py $(ECO_CHANNEL_BUILD)/final.v \
	  && $(PYTHON) scripts/checks/check_slvt.py $(ECO_TOP_BUILD)/final.v)

eco-check-channels: eco-top
	$(call own_check,channel_widths,$(OPENROAD_PY) scripts/checks/check_channels.py $(ECO_TOP_BUILD)/3_place.odb \
	  2>&1 | grep -v ORD-0039)

# Scan shift through every chain with the new lengths, at both levels
eco-scan-sim: $(ECO_CHANNEL_BUILD)/final.gds eco-top
	$(PYTHON) scripts/sim/scan_sim.py --level $(CHANNEL) --odb $(ECO_CHANNEL_BUILD)/final.odb \
	  --out $(SIM_BUILD)/scan/$(CHANNEL)_eco
	$(PYTHON) scripts/sim/scan_sim.py --level $(TOP) --odb $(ECO_TOP_BUILD)/final.odb \
	  --channel-odb $(ECO_CHANNEL_BUILD)/final.odb --out $(SIM_BUILD)/scan/$(TOP)_eco

# Four-state simulation of the patched RTL
eco-xstate-sim: eco-src
	$(PYTHON) scripts/sim/xstate_sim.py --root $(ECO_SRC) --out $(SIM_BUILD)/xstate_eco

# Idle power by unit and class, for the record beside release 1.2.1's
eco-idle-power-breakdown: $(ECO_CHANNEL_BUILD)/final.gds
	$(MAKE) idle-power-breakdown CHANNEL_FINAL_DIR=$(ECO_CHANNEL_BUILD)

# Hand-off SDC of the ECO read back against the ECO's sign-off runs, which the
# read-back finds by level name
ECO_READBACK_SIGNOFF := build/signoff_eco_levels

eco-handoff-readback:
	@rm -rf $(ECO_READBACK_SIGNOFF) && mkdir -p $(ECO_READBACK_SIGNOFF)
	@ln -s ../signoff/$(CHANNEL)_eco $(ECO_READBACK_SIGNOFF)/$(CHANNEL)
	@ln -s ../signoff/$(TOP)_eco $(ECO_READBACK_SIGNOFF)/$(TOP)
	$(PYTHON) scripts/flow/handoff_readback.py --handoff $(HANDOFF_DIR) --signoff $(ECO_READBACK_SIGNOFF) \
	  --out build/handoff_readback_eco

# Both breakdowns side by side, the rebuilt release 1.2.1 and the ECO
eco-idle-power-compare: eco-idle-power-breakdown
	$(MAKE) idle-power-breakdown
	$(PYTHON) scripts/power/compare_breakdown.py --before build/idle_breakdown/$(CHANNEL) \
	  --after build/idle_breakdown/$(CHANNEL)_eco --before-name "release 1.2.1" --after-name "release 1.3" \
	  --out runs/idle_power_1.3.rst

# The platform's deck on the area that the ECO changed, against the release's
# same area, since sign-off's drc samples windows. It reads the rules that
# sign-off leaves unjudged from the ECO partition's sign-off run, so it runs
# after make signoff, and is not part of it.
ECO_DRC_AREA = $(KLAYOUT_PYTHON) scripts/checks/check_eco_drc_area.py --release $(CHANNEL_BUILD)/final.gds \
  --eco $(ECO_CHANNEL_BUILD)/final.gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc --signoff build/signoff/$(CHANNEL)_eco

.PHONY: eco-check-drc-area fault-eco-drc-area
eco-check-drc-area: $(ECO_CHANNEL_BUILD)/final.gds
	$(call own_check,eco_drc_area,$(ECO_DRC_AREA) --out build/checks/eco_drc_area)

fault-eco-drc-area: $(ECO_CHANNEL_BUILD)/final.gds
	$(call expect_failure,eco_drc_area,$(ECO_DRC_AREA) --fault --out $(FAULTS_OUT)/eco_drc_area,FAIL eco_drc_area: .* markers in the ECO)

# Own checks seen to fail on bad inputs, on the databases of both levels
# fault-handoff-eco-copy tests the hand-off of release 1.3's copied top and
# has no copy to find in release 1.4's top, which its own final stage wrote.
eco-faults: faults-ci fault-eco-lef fault-eco-channel-scan fault-eco-blank fault-eco-sweep-y \
            eco-fault-idle-power eco-fault-channels eco-fault-clock-tree eco-fault-bus-plan eco-fault-flat-timing \
            fault-xstate-sim fault-xstate-feed-ready fault-warp-row fault-idle-power-block-bad \
            fault-idle-power-block-crash

# Full load and the flyback swapped; the bad input reuses the check's model
eco-fault-idle-power: $(ECO_CHANNEL_BUILD)/final.gds | eco-check-idle-power
	@mkdir -p $(FAULTS_OUT)
	@if $(PYTHON) scripts/checks/check_idle_power.py $(ECO_CHANNEL_BUILD) --out $(FAULTS_OUT)/idle_power_swapped \
	  --window full=flyback_start_ns:flyback_end_ns --window flyback=full_start_ns:full_end_ns \
	  > $(FAULTS_OUT)/idle_power_swapped.log 2>&1; then \
	  cat $(FAULTS_OUT)/idle_power_swapped.log; echo "idle-power passed with the windows swapped"; exit 1; fi
	@grep 'FAIL idle_power .*flyback [1-9][0-9][0-9][0-9]*\.[0-9]%' $(FAULTS_OUT)/idle_power_swapped.log \
	  || { cat $(FAULTS_OUT)/idle_power_swapped.log; echo "idle-power failed for another reason"; exit 1; }
	@echo "idle-power: failed as expected with the windows swapped"

eco-fault-channels: eco-top
	@mkdir -p $(FAULTS_OUT)
	$(OPENROAD_PY) tests/faults/widen_channel.py $(ECO_TOP_BUILD)/3_place.odb $(FAULTS_OUT)/top_eco_wide_channel.odb \
	  2>&1 | grep -v ORD-0039
	$(call expect_failure,channel_widths,$(OPENROAD_PY) scripts/checks/check_channels.py \
	  $(FAULTS_OUT)/top_eco_wide_channel.odb,FAIL channel)

eco-fault-clock-tree: $(ECO_CHANNEL_BUILD)/final.gds
	$(call expect_failure,clock_tree,$(PYTHON) scripts/checks/check_clock_tree.py --level $(CHANNEL) \
	  --build $(ECO_CHANNEL_BUILD) --corners slow --modes func --sdc func=tests/faults/clock_slew_tight.sdc \
	  --out $(FAULTS_OUT)/clock_tree_eco,FAIL clock_tree slew)

eco-fault-bus-plan: eco-top
	@mkdir -p $(FAULTS_OUT)
	$(OPENROAD_PY) tests/faults/cut_bus_wire.py $(ECO_TOP_BUILD)/final.odb $(FAULTS_OUT)/top_eco_bus_cut.odb \
	  2>&1 | grep -v ORD-0039
	$(call expect_failure,bus_plan,$(PYTHON) scripts/checks/check_bus_plan.py $(ECO_TOP_BUILD) $(ECO_VIEW_DIR) \
	  --database $(FAULTS_OUT)/top_eco_bus_cut.odb --out $(FAULTS_OUT)/bus_plan_eco \
	  --table $(FAULTS_OUT)/bus_plan_eco.rst,without a routed wire)

eco-fault-flat-timing: eco-top
	@mkdir -p $(FAULTS_OUT)
	$(PYTHON) tests/faults/strip_spef.py $(ECO_CHANNEL_BUILD)/parasitics/slow.spef $(FAULTS_OUT)/channel_eco_one_net.spef
	$(call expect_failure,flat_timing,$(PYTHON) scripts/checks/check_flat_timing.py $(ECO_TOP_BUILD) $(ECO_CHANNEL_BUILD) \
	  --corners slow --modes func --instance-spef u_ch2=$(FAULTS_OUT)/channel_eco_one_net.spef \
	  --out $(FAULTS_OUT)/flat_timing_eco,drivers without parasitics)

# The whole release 1.4 sign-off
signoff-1.4: signoff-bcc_channel_eco signoff-bcc_top_eco eco-top-flat-gds eco-own-checks eco-faults
