# Release 1.3 layout ECO of the partition, on the routed partition of release 1.2.1
#
# The stages read build/bcc_channel/final.odb and write only into their own
# folder. As in the released flow, each stage has a stamp of the hashes of its
# inputs and settings, so a stage is redone when the content of an input
# changes, not its date.

ECO_SRC ?= build/eco/src
ECO_CHANNEL_BUILD := build/$(CHANNEL)_eco
ECO_FLOW_DIR := $(FLOW_DIR)/eco
ECO_CHANNEL_FILES = $(addprefix $(ECO_SRC)/,$(CHANNEL_FILES))
RELEASE_CHANNEL_BUILD := $(CHANNEL_BUILD)

.PHONY: eco-channel-synth eco-channel eco-channel-views eco-channel-picture eco-channel-scan \
        fault-eco-lef fault-eco-channel-scan

# Patched synthesis
# The netlist names the new registers for the layout ECO, and it is the
# reference of the ECO's equivalence check.
ECO_SYNTH_IN = $(ECO_CHANNEL_FILES) $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/common/platform.tcl

$(ECO_CHANNEL_BUILD)/stamps/synth: $(ECO_SRC)/.patched FORCE
	$(call stamp,$(ECO_SYNTH_IN),eco synth $(CHANNEL_FILES) $(CLOCK_PERIOD_PS) $(CHANNEL_MACROS))

$(ECO_CHANNEL_BUILD)/synth.v: $(ECO_CHANNEL_BUILD)/stamps/synth
	@mkdir -p $(ECO_CHANNEL_BUILD)/logs $(ECO_CHANNEL_BUILD)/reports
	@echo "[$(CHANNEL) eco] synth"
	@FLOW_DIR=$(FLOW_DIR) LEVEL=$(CHANNEL) LEVEL_MACROS="$(CHANNEL_MACROS)" FLOW_THREADS=$(FLOW_THREADS) \
	  SYNTH_FILES="$(ECO_CHANNEL_FILES)" SYNTH_NETLIST=$@ CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  SYNTH_REPORTS=$(ECO_CHANNEL_BUILD)/reports SYNTH_WORK=$(ECO_CHANNEL_BUILD)/synth TMPDIR=/tmp \
	  $(YOSYS) -c $(FLOW_DIR)/synth/synth.tcl > $(ECO_CHANNEL_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_CHANNEL_BUILD)/logs/synth.log; echo "[$(CHANNEL) eco] synth failed"; rm -f $@; exit 1; }

eco-channel-synth: $(ECO_CHANNEL_BUILD)/synth.v

# Layout sessions
# They run one at a time at the back end's 8 threads, as the released stages do.
ECO_CHANNEL_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) LEVEL=$(CHANNEL) \
  LEVEL_MACROS="$(CHANNEL_MACROS)" FLOW_THREADS=$(BACKEND_THREADS) BUILD_DIR=$(ECO_CHANNEL_BUILD) \
  RELEASE_DIR=$(RELEASE_CHANNEL_BUILD) ECO_SYNTH=$(ECO_CHANNEL_BUILD)/synth.v ROUTE_TOP=M6 \
  MODE_SDC=$(CHANNEL_SDC) TMPDIR=/tmp
ECO_COMMON := $(BACKEND_COMMON) $(ECO_FLOW_DIR)/eco_procs.tcl

# Detailed route of the touched nets: a fresh session an attempt, each from
# the placed database, at most four. Exit code 3 of an attempt names more nets
# to route again.
# $(1) level name, $(2) build folder, $(3) environment
define eco_route
	@for attempt in 1 2 3 4; do \
	  echo "[$(1)] eco_3_route attempt $$attempt"; \
	  $(3) ECO_ROUTE_ATTEMPT=$$attempt $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) \
	    $(ECO_FLOW_DIR)/route.tcl > $(2)/logs/eco_3_route_$$attempt.log 2>&1; status=$$?; \
	  grep -h '^eco:' $(2)/logs/eco_3_route_$$attempt.log | sed 's/^/[$(1)]   /'; \
	  if [ $$status -eq 0 ]; then \
	    ! grep -m 10 -E '^\[ERROR|\[FLOW ERROR\]|^Error:' $(2)/logs/eco_3_route_$$attempt.log || exit 1; \
	    exit 0; \
	  fi; \
	  if [ $$status -ne 3 ]; then \
	    tail -n 30 $(2)/logs/eco_3_route_$$attempt.log; echo "[$(1)] eco_3_route failed"; exit 1; \
	  fi; \
	done; \
	echo "[FLOW ERROR] [$(1)] router stops or violations left after four attempts at the ECO"; exit 1
endef

# New cells and their connections, from the released database
ECO_CELLS_IN = $(RELEASE_CHANNEL_BUILD)/final.odb $(RELEASE_CHANNEL_BUILD)/parasitics/slow.spef \
  $(RELEASE_CHANNEL_BUILD)/parasitics/fast.spef $(ECO_CHANNEL_BUILD)/synth.v $(ECO_COMMON) \
  $(ECO_FLOW_DIR)/cells.tcl $(CHANNEL_SDC)

$(ECO_CHANNEL_BUILD)/stamps/cells: $(RELEASE_CHANNEL_BUILD)/final.gds $(ECO_CHANNEL_BUILD)/synth.v FORCE
	$(call stamp,$(ECO_CELLS_IN),eco cells)

$(ECO_CHANNEL_BUILD)/eco_1_cells.odb: $(ECO_CHANNEL_BUILD)/stamps/cells
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),eco_1_cells,$(ECO_FLOW_DIR)/cells.tcl,$(ECO_CHANNEL_ENV))

# Free sites, scan stitch and the incremental global route
ECO_PLACE_IN = $(ECO_CHANNEL_BUILD)/eco_1_cells.odb $(ECO_COMMON) $(ECO_FLOW_DIR)/place.py \
  $(FLOW_SCRIPTS)/flowdb.py $(CHANNEL_SDC)

$(ECO_CHANNEL_BUILD)/stamps/place: $(ECO_CHANNEL_BUILD)/eco_1_cells.odb FORCE
	$(call stamp,$(ECO_PLACE_IN),eco place)

$(ECO_CHANNEL_BUILD)/eco_2_placed.odb: $(ECO_CHANNEL_BUILD)/stamps/place
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),eco_2_place,-python $(ECO_FLOW_DIR)/place.py,$(ECO_CHANNEL_ENV))

# Detailed route, failing on any router violation left
ECO_ROUTE_IN = $(ECO_CHANNEL_BUILD)/eco_2_placed.odb $(ECO_COMMON) $(ECO_FLOW_DIR)/route.tcl $(CHANNEL_SDC)

$(ECO_CHANNEL_BUILD)/stamps/route: $(ECO_CHANNEL_BUILD)/eco_2_placed.odb FORCE
	$(call stamp,$(ECO_ROUTE_IN),eco route)

$(ECO_CHANNEL_BUILD)/eco_3_routed.odb: $(ECO_CHANNEL_BUILD)/stamps/route
	$(call eco_route,$(CHANNEL),$(ECO_CHANNEL_BUILD),$(ECO_CHANNEL_ENV))

# Timing on extracted parasitics with the Vt swaps it asks for, then fill,
# netlist, DEF and parasitics
ECO_FINAL_IN = $(ECO_CHANNEL_BUILD)/eco_3_routed.odb $(ECO_COMMON) $(ECO_FLOW_DIR)/timing.tcl \
  $(ECO_FLOW_DIR)/final.tcl $(ECO_FLOW_DIR)/wire_changes.py $(CHANNEL_SDC)

$(ECO_CHANNEL_BUILD)/stamps/final: $(ECO_CHANNEL_BUILD)/eco_3_routed.odb FORCE
	$(call stamp,$(ECO_FINAL_IN),eco final)

$(ECO_CHANNEL_BUILD)/final.odb: $(ECO_CHANNEL_BUILD)/stamps/final
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),eco_4_timing,$(ECO_FLOW_DIR)/timing.tcl,$(ECO_CHANNEL_ENV))
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),eco_5_final,$(ECO_FLOW_DIR)/final.tcl,$(ECO_CHANNEL_ENV))
	@$(OPENROAD) -python -no_splash -exit $(ECO_FLOW_DIR)/wire_changes.py --released $(RELEASE_CHANNEL_BUILD)/final.odb \
	  --eco $@ --touched $(ECO_CHANNEL_BUILD)/reports/eco_nets.txt --out $(ECO_CHANNEL_BUILD)/reports/eco_wire_changes.txt \
	  > $(ECO_CHANNEL_BUILD)/logs/eco_5_wires.log 2>&1 || { tail -n 20 $(ECO_CHANNEL_BUILD)/logs/eco_5_wires.log; exit 1; }
	@grep -h '^eco:' $(ECO_CHANNEL_BUILD)/logs/eco_5_wires.log | sed 's/^/[$(CHANNEL)]   /'

# Stamped like the stages before it, so that a fresh checkout redoes nothing
ECO_GDS_IN = $(ECO_CHANNEL_BUILD)/final.odb $(ECO_CHANNEL_BUILD)/final.def $(BACKEND_DIR)/gds.py

$(ECO_CHANNEL_BUILD)/stamps/gds: $(ECO_CHANNEL_BUILD)/final.odb FORCE
	$(call stamp,$(ECO_GDS_IN),eco gds)

$(ECO_CHANNEL_BUILD)/final.gds: $(ECO_CHANNEL_BUILD)/stamps/gds
	@echo "[$(CHANNEL) eco] gds"
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/gds.py --def $(ECO_CHANNEL_BUILD)/final.def --top $(CHANNEL) \
	  --tech $(LAYOUT_TECH) --lef $(CELL_LEFS) $(RAM_LEFS) --gds $(CELL_GDS) --empty 'fakeram7_.*' \
	  --out $@ > $(ECO_CHANNEL_BUILD)/logs/eco_6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_CHANNEL_BUILD)/logs/eco_6_gds.log; rm -f $@; exit 1; }

# Views for the top, one corner a session, with the abstract's pins and
# outline held to the release's
ECO_VIEW_DIR := $(ECO_CHANNEL_BUILD)/views
ECO_VIEW_LEF := $(ECO_VIEW_DIR)/$(CHANNEL).lef
ECO_VIEWS_IN = $(ECO_CHANNEL_BUILD)/final.gds $(ECO_CHANNEL_BUILD)/final.odb \
  $(addprefix $(ECO_CHANNEL_BUILD)/parasitics/,slow.spef typical.spef fast.spef) \
  $(BACKEND_COMMON) $(BACKEND_DIR)/views.tcl $(CHANNEL_SDC) \
  scripts/flow/abstract_pins.py $(ECO_FLOW_DIR)/compare_lef.py $(CHANNEL_VIEW_LEF)

$(ECO_CHANNEL_BUILD)/stamps/views: $(ECO_CHANNEL_BUILD)/final.gds $(CHANNEL_VIEW_LEF) FORCE
	$(call stamp,$(ECO_VIEWS_IN),eco views)

$(ECO_VIEW_LEF): $(ECO_CHANNEL_BUILD)/stamps/views
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),views_slow,$(BACKEND_DIR)/views.tcl,$(ECO_CHANNEL_ENV) VIEW_CORNER=slow)
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),views_typical,$(BACKEND_DIR)/views.tcl,$(ECO_CHANNEL_ENV) VIEW_CORNER=typical)
	$(call backend_session,$(CHANNEL),$(ECO_CHANNEL_BUILD),views_fast,$(BACKEND_DIR)/views.tcl,$(ECO_CHANNEL_ENV) VIEW_CORNER=fast)
	@$(PYTHON) scripts/flow/abstract_pins.py $(ECO_VIEW_DIR)/$(CHANNEL)_bloated.lef $@.new
	@$(PYTHON) $(ECO_FLOW_DIR)/compare_lef.py --released $(CHANNEL_VIEW_LEF) --eco $@.new --macro $(CHANNEL) \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

eco-channel: $(ECO_CHANNEL_BUILD)/final.gds
eco-channel-views: $(ECO_VIEW_LEF)

# The LEF comparison seen to fail on an abstract with one pin shape moved
fault-eco-lef: $(ECO_VIEW_LEF)
	@mkdir -p $(FAULTS_OUT)
	@sed '0,/^ *RECT /s/RECT \([0-9.]*\)/RECT 1\1/' $(ECO_VIEW_LEF) > $(FAULTS_OUT)/eco_pin_moved.lef
	$(call expect_failure,eco_lef,$(PYTHON) $(ECO_FLOW_DIR)/compare_lef.py --released $(CHANNEL_VIEW_LEF) \
	  --eco $(FAULTS_OUT)/eco_pin_moved.lef --macro $(CHANNEL),FAIL lef: pin)

# Scan shift through every chain of the ECO's netlist; the simulation writes
# its chain table from the chains that it traces
eco-channel-scan: $(ECO_CHANNEL_BUILD)/final.gds
	$(PYTHON) scripts/sim/scan_sim.py --level $(CHANNEL) --odb $(ECO_CHANNEL_BUILD)/final.odb \
	  --out build/sim/scan/$(CHANNEL)_eco

# The same simulation seen to fail on the ECO's netlist with two flops swapped
fault-eco-channel-scan: $(ECO_CHANNEL_BUILD)/final.gds
	$(call scan_fault,$(ECO_CHANNEL_BUILD)/final.odb)

# Layout picture with the new cells marked, redrawn on every call
ECO_PICTURE_TITLE ?= $(CHANNEL) after the release 1.3 ECO, run b1
runs/$(CHANNEL)_eco.png: $(ECO_CHANNEL_BUILD)/final.gds FORCE
	@mkdir -p $(PICTURE_DIR)
	@$(OPENROAD) -python -no_splash -exit scripts/flow/unit_map.py --odb $(ECO_CHANNEL_BUILD)/final.odb \
	  --out $(PICTURE_DIR)/$(CHANNEL)_eco_units.json > $(PICTURE_DIR)/$(CHANNEL)_eco_units.log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/$(CHANNEL)_eco_units.log; exit 1; }
	@$(KLAYOUT_PYTHON) $(ECO_FLOW_DIR)/picture.py --units $(PICTURE_DIR)/$(CHANNEL)_eco_units.json \
	  --placement $(ECO_CHANNEL_BUILD)/reports/eco_placement.txt --title '$(ECO_PICTURE_TITLE)' --out $@

eco-channel-picture: runs/$(CHANNEL)_eco.png

# Timing, layout, freeze and goals of the ECO's partition alone, while working
ECO_SIGNOFF_CHECKS ?= timing,layout,frozen,goals
ECO_SIGNOFF_OUT ?= build/signoff/$(CHANNEL)_eco.layout

.PHONY: eco-channel-signoff
eco-channel-signoff: $(ECO_VIEW_LEF) eco-src
	$(SIGNOFF) run signoff/$(CHANNEL)_eco.toml --only $(ECO_SIGNOFF_CHECKS) \
	  --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS)
