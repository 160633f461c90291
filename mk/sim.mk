# Own simulations: scan shift through every chain, four-state reset of the top,
# the warp row bench on its own and on a bad row swap

PYTHON ?= python3
SIM_BUILD := build/sim
LEVEL ?= bcc_channel
SCAN_ODB ?=
SCAN_CHANNEL_ODB ?=

.PHONY: scan-sim scan-sim-final scan-sim-channel-final scan-sim-top-final xstate-sim \
        sim-faults sim-faults-final fault-scan-sim fault-scan-sim-final fault-xstate-sim fault-xstate-feed-ready \
        warp-row-sim fault-warp-row

# $(1) level, $(2) its database, $(3) the partition's database for the top;
# an empty database is the level's latest stitched stage
define scan_sim
	$(PYTHON) scripts/sim/scan_sim.py --level $(1) --out $(SIM_BUILD)/scan/$(1) \
	  $(if $(2),--odb $(2)) $(if $(3),--channel-odb $(3))
endef

scan-sim:
	$(call scan_sim,$(LEVEL),$(SCAN_ODB),$(SCAN_CHANNEL_ODB))

# Final databases of both levels, for the whole sign-off
scan-sim-final: scan-sim-channel-final scan-sim-top-final

scan-sim-channel-final: $(CHANNEL_FINAL_TARGET)
	$(call scan_sim,bcc_channel,build/bcc_channel/final.odb)

scan-sim-top-final: $(TOP_FINAL_TARGET)
	$(call scan_sim,bcc_top,build/bcc_top/final.odb,build/bcc_channel/final.odb)

xstate-sim:
	$(PYTHON) scripts/sim/xstate_sim.py --out $(SIM_BUILD)/xstate

# Each seen to fail on a bad input
sim-faults: fault-scan-sim fault-xstate-sim fault-xstate-feed-ready fault-warp-row
sim-faults-final: fault-scan-sim-final fault-xstate-sim fault-xstate-feed-ready fault-warp-row

# Two flops of the partition swapped in its netlist; $(1) is the database
define scan_fault
	@mkdir -p $(SIM_BUILD)/faults
	$(PYTHON) scripts/sim/scan_sim.py --level bcc_channel --out $(SIM_BUILD)/faults/scan --netlists-only \
	  $(if $(1),--odb $(1))
	$(PYTHON) tests/faults/swap_scan_flops.py $(SIM_BUILD)/faults/scan/bcc_channel.v \
	  $(SIM_BUILD)/faults/scan/bcc_channel_swapped.v
	@if $(PYTHON) scripts/sim/scan_sim.py --level bcc_channel --out $(SIM_BUILD)/faults/scan \
	  --netlist $(SIM_BUILD)/faults/scan/bcc_channel_swapped.v > $(SIM_BUILD)/faults/scan_sim.log 2>&1; then \
	  cat $(SIM_BUILD)/faults/scan_sim.log; echo "scan-sim passed a netlist with swapped flops"; exit 1; fi
	@grep 'scan flops on no chain' $(SIM_BUILD)/faults/scan_sim.log \
	  || { cat $(SIM_BUILD)/faults/scan_sim.log; echo "scan-sim failed for another reason"; exit 1; }
	@echo "scan-sim: failed as expected on swapped flops"
endef

fault-scan-sim:
	$(call scan_fault,$(SCAN_ODB))

fault-scan-sim-final: $(CHANNEL_FINAL_TARGET)
	$(call scan_fault,build/bcc_channel/final.odb)

fault-xstate-sim:
	@mkdir -p $(SIM_BUILD)/faults
	$(PYTHON) tests/faults/drop_reset.py . $(SIM_BUILD)/faults/xstate_rtl
	@if $(PYTHON) scripts/sim/xstate_sim.py --root $(SIM_BUILD)/faults/xstate_rtl \
	  --out $(SIM_BUILD)/faults/xstate > $(SIM_BUILD)/faults/xstate_sim.log 2>&1; then \
	  cat $(SIM_BUILD)/faults/xstate_sim.log; echo "xstate-sim passed a register without reset"; exit 1; fi
	@grep 'unknown cycles [1-9]' $(SIM_BUILD)/faults/xstate_sim.log \
	  || { cat $(SIM_BUILD)/faults/xstate_sim.log; echo "xstate-sim failed for another reason"; exit 1; }
	@echo "xstate-sim: failed as expected without the reset of aw_held"

# Lane 3's ready flop without its reset, which only the top bit of feed_ready shows
fault-xstate-feed-ready:
	@mkdir -p $(SIM_BUILD)/faults
	$(PYTHON) tests/faults/unreset_lane_ready.py . $(SIM_BUILD)/faults/xstate_lane3_rtl
	@if $(PYTHON) scripts/sim/xstate_sim.py --root $(SIM_BUILD)/faults/xstate_lane3_rtl \
	  --out $(SIM_BUILD)/faults/xstate_lane3 > $(SIM_BUILD)/faults/xstate_lane3.log 2>&1; then \
	  cat $(SIM_BUILD)/faults/xstate_lane3.log; echo "xstate-sim passed feed_ready[3] unknown"; exit 1; fi
	@grep 'unknown cycles [1-9]' $(SIM_BUILD)/faults/xstate_lane3.log && grep -q 'unknown feed_ready' \
	  $(SIM_BUILD)/faults/xstate_lane3.log \
	  || { cat $(SIM_BUILD)/faults/xstate_lane3.log; echo "xstate-sim failed for another reason"; exit 1; }
	@echo "xstate-sim: failed as expected with lane 3's ready flop unreset"

# Warp row bench, also run by sign-off's coverage and mutants
warp-row-sim:
	$(PYTHON) scripts/sim/extra_bench.py --top bcc_warp_row_tb --out $(SIM_BUILD)/warp_row

# A token that swaps in the back bank on its y alone, built or not
fault-warp-row:
	@mkdir -p $(SIM_BUILD)/faults
	$(PYTHON) tests/faults/swap_unbuilt.py . $(SIM_BUILD)/faults/swap_unbuilt_rtl
	@if $(PYTHON) scripts/sim/extra_bench.py --top bcc_warp_row_tb --rtl-root $(SIM_BUILD)/faults/swap_unbuilt_rtl \
	  --out $(SIM_BUILD)/faults/warp_row > $(SIM_BUILD)/faults/warp_row.log 2>&1; then \
	  cat $(SIM_BUILD)/faults/warp_row.log; echo "warp-row bench passed a swap that ignores the built flag"; exit 1; fi
	@grep -q 'BENCH FAIL' $(SIM_BUILD)/faults/warp_row.log && grep -q 'MISMATCH' $(SIM_BUILD)/faults/warp_row/*.log \
	  || { cat $(SIM_BUILD)/faults/warp_row.log; echo "warp-row bench failed for another reason"; exit 1; }
	@grep 'BENCH FAIL' $(SIM_BUILD)/faults/warp_row.log
	@echo "warp-row bench: failed as expected on a swap that ignores the built flag"
