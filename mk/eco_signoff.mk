# Release 1.3 sign-off: release 1.2.1 rebuilt and checked, the ECO at both
# levels, sign-off of the ECO's configurations and every own check on the
# ECO's databases
#
# make signoff runs all of it from a clean checkout. Release 1.2.1 alone stays
# runnable as make signoff-1.2.1.

RELEASE_CHECKSUMS := runs/stage_checksums_1.2.1.txt
RELEASE_START_OUT := build/checks/release_start
ECO_CHECKS_OUT := build/checks/eco
# Checks a sign-off run takes at once; a default, not a make argument, since
# make passes its arguments to every stage's environment
RELEASE_SIGNOFF_JOBS ?= 4
TOP_FLAT_GDS := $(TOP_BUILD)/$(TOP)_flat.gds

.PHONY: signoff-1.3 release-start-channel release-start-top signoff-bcc_channel_eco signoff-bcc_top_eco \
        signoff-rebuilt-bcc_channel signoff-rebuilt-bcc_top eco-own-checks eco-check-idle-power \
        eco-check-clock-tree eco-check-bus-plan eco-check-flat-timing eco-check-slvt eco-scan-sim \
        eco-xstate-sim eco-faults eco-idle-power-breakdown eco-idle-power-compare eco-handoff-readback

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

# The ECO's configurations, recorded
signoff-bcc_channel_eco: $(ECO_VIEW_LEF) eco-src power-sources
	$(SIGNOFF) run signoff/bcc_channel_eco.toml --record -j $(RELEASE_SIGNOFF_JOBS)

signoff-bcc_top_eco: signoff-bcc_channel_eco eco-top power-sources
	$(SIGNOFF) run signoff/bcc_top_eco.toml --record -j $(RELEASE_SIGNOFF_JOBS)

# Own checks on the ECO's databases. The top's database is release 1.2.1's,
# so the top's checks read build/bcc_top with the ECO partition's views.
eco-own-checks: eco-check-idle-power eco-check-clock-tree eco-check-bus-plan eco-check-flat-timing \
                eco-check-slvt eco-scan-sim eco-xstate-sim check-floorplan check-channels

eco-check-idle-power: $(ECO_CHANNEL_BUILD)/final.gds
	$(call own_check,idle_power,$(PYTHON) scripts/checks/check_idle_power.py $(ECO_CHANNEL_BUILD) \
	  --out build/idle_power/$(CHANNEL)_eco)

eco-check-clock-tree: $(ECO_VIEW_LEF) $(TOP_FINAL_TARGET)
	$(call own_check,clock_tree_channel,$(PYTHON) scripts/checks/check_clock_tree.py --level $(CHANNEL) \
	  --build $(ECO_CHANNEL_BUILD) --out $(ECO_CHECKS_OUT)/clock_tree/$(CHANNEL))
	$(call own_check,clock_tree_top,$(PYTHON) scripts/checks/check_clock_tree.py --level $(TOP) \
	  --build $(TOP_BUILD) --views $(ECO_VIEW_DIR) --out $(ECO_CHECKS_OUT)/clock_tree/$(TOP))

eco-check-bus-plan: $(ECO_VIEW_LEF) $(TOP_FINAL_TARGET)
	$(call own_check,bus_plan,$(PYTHON) scripts/checks/check_bus_plan.py $(TOP_BUILD) $(ECO_VIEW_DIR) \
	  --out $(ECO_CHECKS_OUT)/bus_plan --table runs/bus_plan_1.3.rst)

eco-check-flat-timing: $(ECO_VIEW_LEF) $(TOP_FINAL_TARGET)
	$(call own_check,flat_timing,$(PYTHON) scripts/checks/check_flat_timing.py $(TOP_BUILD) $(ECO_CHANNEL_BUILD) \
	  --out $(ECO_CHECKS_OUT)/flat_timing)

eco-check-slvt: $(ECO_CHANNEL_BUILD)/final.gds
	$(call own_check,slvt_share,$(PYTHON) scripts/checks/check_slvt.py $(ECO_CHANNEL_BUILD)/final.v)

# Scan shift through every chain with the new lengths, at both levels
eco-scan-sim: $(ECO_CHANNEL_BUILD)/final.gds $(TOP_FINAL_TARGET)
	$(PYTHON) scripts/sim/scan_sim.py --level $(CHANNEL) --odb $(ECO_CHANNEL_BUILD)/final.odb \
	  --out $(SIM_BUILD)/scan/$(CHANNEL)_eco
	$(PYTHON) scripts/sim/scan_sim.py --level $(TOP) --odb $(TOP_BUILD)/final.odb \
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

# The ECO's own checks seen to fail on bad inputs, and release 1.2.1's
eco-faults: faults sim-faults-final fault-eco-lef fault-eco-channel-scan fault-eco-blank fault-handoff-eco-copy
fault-handoff-eco-copy: eco-top

# The whole release 1.3 sign-off
signoff-1.3: signoff-bcc_channel_eco signoff-bcc_top_eco signoff-rebuilt-bcc_channel signoff-rebuilt-bcc_top \
             eco-top-flat-gds eco-own-checks eco-faults
