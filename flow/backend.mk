# Back-end stages of both levels: clock tree, routing, finishing, GDS and views
#
# Included by flow/flow.mk. The stages start from each level's placed database
# and share the scripts in flow/backend, with the level passed in LEVEL. As in
# the front half, a stage runs again only when the content of an input changes.

ifndef BACKEND_MK
BACKEND_MK := 1

FLOW_DIR         ?= flow
PYTHON           ?= python3
OPENROAD         ?= openroad
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
BACKEND_DIR      := $(FLOW_DIR)/backend
BACKEND_THREADS  := 8
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7

CHANNEL          ?= bcc_channel
CHANNEL_BUILD    ?= build/$(CHANNEL)
CHANNEL_SDC      ?= constraints/$(CHANNEL).func.sdc
TOP              ?= bcc_top
TOP_BUILD        ?= build/$(TOP)
# The top's stages read its layout SDC, which times the AXI side on clk
TOP_SDC          ?= constraints/$(TOP).layout.sdc
TOP_SHIFT_SDC    ?= constraints/$(TOP).layout_shift.sdc
TOP_SDC_FILES    := $(TOP_SDC) $(TOP_SHIFT_SDC) $(foreach name,$(TOP) $(TOP).func $(TOP).shift,constraints/$(name).sdc)

CHANNEL_VIEW_DIR := $(CHANNEL_BUILD)/views
CHANNEL_VIEW_LEF := $(CHANNEL_VIEW_DIR)/$(CHANNEL).lef
CHANNEL_VIEW_LIBS := $(foreach corner,slow typical fast,$(CHANNEL_VIEW_DIR)/$(CHANNEL)_$(corner).lib)

# Partition under the top: by default this flow's own, or the ECO's for a later release
TOP_CHANNEL_BUILD ?= $(CHANNEL_BUILD)
TOP_CHANNEL_VIEW_DIR := $(TOP_CHANNEL_BUILD)/views
TOP_CHANNEL_VIEW_LEF := $(TOP_CHANNEL_VIEW_DIR)/$(CHANNEL).lef
TOP_CHANNEL_VIEW_LIBS := $(foreach corner,slow typical fast,$(TOP_CHANNEL_VIEW_DIR)/$(CHANNEL)_$(corner).lib)

BACKEND_COMMON := $(FLOW_DIR)/common/platform.tcl $(FLOW_DIR)/common/procs.tcl $(BACKEND_DIR)/load.tcl

# Kit views for streaming
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RAM_LEFS  := $(foreach macro,fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: FORCE channel-cts channel-route channel-eco channel-final channel-views channel-picture channel-clock-picture \
        top-cts top-route top-eco top-final top-picture flat-gds power-sources

# Stamp of a stage: hashes of its input files, then its settings
ifndef stamp
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
endif

# One OpenROAD session of a back-end stage, its log kept; an error line fails it
# $(1) level name, $(2) build folder, $(3) log name, $(4) script, $(5) environment
define backend_session
	@mkdir -p $(2)/logs $(2)/reports
	@echo "[$(1)] $(3)"
	@$(5) $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) $(4) \
	  > $(2)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(3).log; echo "[$(1)] $(3) failed"; exit 1; }
	@! grep -m 10 -E '^\[ERROR|\[FLOW ERROR\]|^Error:' $(2)/logs/$(3).log || { echo "[$(1)] $(3) failed"; exit 1; }
	@grep -h -E '_(worst|tns)_ps|^route:|^cts:|^eco:' $(2)/logs/$(3).log | sed 's/^/[$(1)]   /' || true
endef

# Detailed route of the hold buffers, when the buffer session placed any: a
# fresh session an attempt, each from the buffer session's database, and at
# most four. Exit code 3 of an attempt names more nets to route again.
# $(1) level name, $(2) build folder, $(3) environment
define hold_route
	@if [ -f $(2)/5_4_buffered.odb ]; then \
	  for attempt in 1 2 3 4; do \
	    echo "[$(1)] 5_4_route attempt $$attempt"; \
	    $(3) HOLD_ROUTE_ATTEMPT=$$attempt $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(BACKEND_THREADS) \
	      $(BACKEND_DIR)/eco_hold_route.tcl > $(2)/logs/5_4_route_$$attempt.log 2>&1; status=$$?; \
	    grep -h '^eco:' $(2)/logs/5_4_route_$$attempt.log | sed 's/^/[$(1)]   /'; \
	    if [ $$status -eq 0 ]; then \
	      ! grep -m 10 -E '^\[ERROR|\[FLOW ERROR\]|^Error:' $(2)/logs/5_4_route_$$attempt.log || exit 1; \
	      exit 0; \
	    fi; \
	    if [ $$status -ne 3 ]; then \
	      tail -n 30 $(2)/logs/5_4_route_$$attempt.log; echo "[$(1)] 5_4_route failed"; exit 1; \
	    fi; \
	  done; \
	  echo "[FLOW ERROR] [$(1)] router stops or violations left after four attempts at the hold buffers"; exit 1; \
	fi
endef

# Limits of the detailed-route gate, in ps; empty keeps the scripts' own
ROUTE_SETUP_LIMIT_PS ?=
ROUTE_HOLD_LIMIT_PS ?=
ROUTE_LIMIT_ENV = $(if $(ROUTE_SETUP_LIMIT_PS),ROUTE_SETUP_LIMIT_PS=$(ROUTE_SETUP_LIMIT_PS)) \
  $(if $(ROUTE_HOLD_LIMIT_PS),ROUTE_HOLD_LIMIT_PS=$(ROUTE_HOLD_LIMIT_PS))

# Hold margin at global route
# Detailed routing moved the partition's worst scan input by 10.7 ps at FF
# (run r4: +8.2 ps at global route, -2.5 ps routed), so the partition's
# global-route repair keeps 15 ps instead of the 10 of the earlier stages.
CHANNEL_ROUTE_HOLD_MARGIN_PS := 15

# The partition keeps its routes after the ECO. A hold buffer there means
# detailed routing of the whole partition again, since the router reroutes
# every wire it reads: run r5a's 7 buffers left 2,163 violations after the
# first pass and 1,877 after the second, and the third stopped on a pin
# without access point (DRT-1231), as in r4.
CHANNEL_ECO_HOLD_BUFFERS := 0
CHANNEL_ECO_BUFFER_MARGIN_PS := 5

# Band around the registers' mean arrival that the ECO's clock swaps aim at,
# at SS: 22 ps either way leaves room under the 60 ps skew limit for the
# spread inside a leaf.
CHANNEL_CLOCK_SKEW_BAND_PS := 22
# Clock edge that a swap may leave at SS: 62 ps there kept r6's register
# clock pins under sign-off's 60 ps at TT.
CHANNEL_CLOCK_SLEW_GUARD_PS := 62

CHANNEL_BACKEND_ENV = FLOW_DIR=$(FLOW_DIR) LEVEL=$(CHANNEL) LEVEL_MACROS="fakeram7_128x64 fakeram7_256x32" \
  ECO_HOLD_BUFFERS=$(CHANNEL_ECO_HOLD_BUFFERS) ECO_BUFFER_MARGIN_PS=$(CHANNEL_ECO_BUFFER_MARGIN_PS) \
  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_SWAP_MARGIN_PS) \
  CLOCK_SKEW_BAND_PS=$(CHANNEL_CLOCK_SKEW_BAND_PS) CLOCK_SLEW_GUARD_PS=$(CHANNEL_CLOCK_SLEW_GUARD_PS) \
  FLOW_THREADS=$(BACKEND_THREADS) BUILD_DIR=$(CHANNEL_BUILD) ROUTE_TOP=M6 \
  MODE_SDC=$(CHANNEL_SDC) SHIFT_SDC=constraints/$(CHANNEL).shift.sdc TMPDIR=/tmp $(ROUTE_LIMIT_ENV)

# The top's clock nets take new paths in detailed routing, which moved its
# fast-corner hold by 23 ps in a trial, so its repairs after the tree keep a
# wider margin.
TOP_HOLD_MARGIN_PS := 25

# The top's global-route repair keeps 40 ps. Detailed routing took 15.7 ps
# of the 25 ps left there in release 1.2's build (+9.3 ps routed) and 27.0 ps
# in a later clean build of the same commit (-2.0 ps), since the router does
# not repeat its clock wires from run to run.
TOP_ROUTE_HOLD_MARGIN_PS := 40

# The post-route ECO swaps data cells slower on paths within 18 ps of a hold
# miss at FF, at both levels. A slower flavour leaks less and keeps every
# wire, so the swaps cost no idle power. Flat timing reads hold inside a
# partition 4 to 6 ps worse than the partition alone, and the partition's
# sign-off hold spread over 0.9 ps in three builds (+4.6 to +5.5 ps).
ECO_HOLD_SWAP_MARGIN_PS := 18

# The top's hold buffers after routing only mend misses. In trial t11d four
# buffers for endpoints within 8 ps left 304 router violations after their
# reroute, where the endpoints had +5.8 ps at FF.
TOP_ECO_BUFFER_MARGIN_PS := 0

TOP_BACKEND_ENV = FLOW_DIR=$(FLOW_DIR) LEVEL=$(TOP) LEVEL_MACROS= HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) \
  ECO_BUFFER_MARGIN_PS=$(TOP_ECO_BUFFER_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_SWAP_MARGIN_PS) \
  FLOW_THREADS=$(BACKEND_THREADS) BUILD_DIR=$(TOP_BUILD) ROUTE_TOP=M7 \
  MODE_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  EXTRA_LIBS_SLOW=$(TOP_CHANNEL_VIEW_DIR)/$(CHANNEL)_slow.lib \
  EXTRA_LIBS_TYPICAL=$(TOP_CHANNEL_VIEW_DIR)/$(CHANNEL)_typical.lib \
  EXTRA_LIBS_FAST=$(TOP_CHANNEL_VIEW_DIR)/$(CHANNEL)_fast.lib TMPDIR=/tmp $(ROUTE_LIMIT_ENV)

# Partition: clock tree and repair, then shift hold
CHANNEL_CTS_IN := $(CHANNEL_BUILD)/3_place.odb $(BACKEND_COMMON) $(BACKEND_DIR)/cts.tcl \
  $(BACKEND_DIR)/clock_tree.tcl $(BACKEND_DIR)/hold_shift.tcl $(CHANNEL_SDC) constraints/$(CHANNEL).shift.sdc

$(CHANNEL_BUILD)/stamps/cts: $(CHANNEL_BUILD)/3_place.odb FORCE
	$(call stamp,$(CHANNEL_CTS_IN),cts)

$(CHANNEL_BUILD)/4_cts.odb: $(CHANNEL_BUILD)/stamps/cts
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),4_1_cts,$(BACKEND_DIR)/cts.tcl,$(CHANNEL_BACKEND_ENV))
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),4_2_shift,$(BACKEND_DIR)/hold_shift.tcl,$(CHANNEL_BACKEND_ENV))

# Partition: global route and repair, then detailed route if the gate passes
ROUTE_LIMITS := $(ROUTE_SETUP_LIMIT_PS) $(ROUTE_HOLD_LIMIT_PS)
CHANNEL_GLOBAL_ROUTE_IN := $(CHANNEL_BUILD)/4_cts.odb $(BACKEND_COMMON) $(BACKEND_DIR)/route_global.tcl \
  $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/global_route: $(CHANNEL_BUILD)/4_cts.odb FORCE
	$(call stamp,$(CHANNEL_GLOBAL_ROUTE_IN),global_route hold $(CHANNEL_ROUTE_HOLD_MARGIN_PS))

$(CHANNEL_BUILD)/5_1_global.odb: $(CHANNEL_BUILD)/stamps/global_route
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),5_1_global,$(BACKEND_DIR)/route_global.tcl,$(CHANNEL_BACKEND_ENV) HOLD_MARGIN_PS=$(CHANNEL_ROUTE_HOLD_MARGIN_PS))

CHANNEL_ROUTE_IN := $(CHANNEL_BUILD)/5_1_global.odb $(BACKEND_COMMON) $(BACKEND_DIR)/route_detail.tcl

$(CHANNEL_BUILD)/stamps/route: $(CHANNEL_BUILD)/5_1_global.odb FORCE
	$(call stamp,$(CHANNEL_ROUTE_IN),route $(ROUTE_LIMITS))

$(CHANNEL_BUILD)/5_2_route.odb: $(CHANNEL_BUILD)/stamps/route
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),5_2_route,$(BACKEND_DIR)/route_detail.tcl,$(CHANNEL_BACKEND_ENV))

# Partition: post-route ECO on extracted parasitics
CHANNEL_ECO_IN := $(CHANNEL_BUILD)/5_2_route.odb $(BACKEND_COMMON) $(BACKEND_DIR)/eco_extract.tcl $(BACKEND_DIR)/eco.tcl \
  $(BACKEND_DIR)/clock_skew.tcl $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/eco: $(CHANNEL_BUILD)/5_2_route.odb FORCE
	$(call stamp,$(CHANNEL_ECO_IN),eco skew band $(CHANNEL_CLOCK_SKEW_BAND_PS) guard $(CHANNEL_CLOCK_SLEW_GUARD_PS) hold $(ECO_HOLD_SWAP_MARGIN_PS))

$(CHANNEL_BUILD)/5_3_eco.odb: $(CHANNEL_BUILD)/stamps/eco
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),5_3_extract,$(BACKEND_DIR)/eco_extract.tcl,$(CHANNEL_BACKEND_ENV))
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),5_3_eco,$(BACKEND_DIR)/eco.tcl,$(CHANNEL_BACKEND_ENV))

# Partition: hold buffers after the ECO, with the touched nets routed again
CHANNEL_HOLD_IN := $(CHANNEL_BUILD)/5_3_eco.odb $(BACKEND_COMMON) $(BACKEND_DIR)/eco_hold.tcl \
  $(BACKEND_DIR)/eco_hold_route.tcl $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/eco_hold: $(CHANNEL_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(CHANNEL_HOLD_IN),eco_hold buffers=$(CHANNEL_ECO_HOLD_BUFFERS) margin=$(CHANNEL_ECO_BUFFER_MARGIN_PS))

$(CHANNEL_BUILD)/5_4_hold.odb: $(CHANNEL_BUILD)/stamps/eco_hold
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),5_4_hold,$(BACKEND_DIR)/eco_hold.tcl,$(CHANNEL_BACKEND_ENV))
	$(call hold_route,$(CHANNEL),$(CHANNEL_BUILD),$(CHANNEL_BACKEND_ENV))

# Partition: fill, netlist, DEF, parasitics and GDS
CHANNEL_FINAL_IN := $(CHANNEL_BUILD)/5_4_hold.odb $(BACKEND_COMMON) $(BACKEND_DIR)/final.tcl \
  $(BACKEND_DIR)/gds.py $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/final: $(CHANNEL_BUILD)/5_4_hold.odb FORCE
	$(call stamp,$(CHANNEL_FINAL_IN),final)

$(CHANNEL_BUILD)/final.gds: $(CHANNEL_BUILD)/stamps/final
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),6_final,$(BACKEND_DIR)/final.tcl,$(CHANNEL_BACKEND_ENV))
	@echo "[$(CHANNEL)] gds"
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/gds.py --def $(CHANNEL_BUILD)/final.def --top $(CHANNEL) \
	  --tech $(LAYOUT_TECH) --lef $(CELL_LEFS) $(RAM_LEFS) --gds $(CELL_GDS) --empty 'fakeram7_.*' \
	  --out $@ > $(CHANNEL_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(CHANNEL_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }

# Partition: abstract and timing views for the top, one corner a session
CHANNEL_VIEWS_IN := $(CHANNEL_BUILD)/final.gds $(BACKEND_COMMON) $(BACKEND_DIR)/views.tcl $(CHANNEL_SDC) \
  scripts/flow/abstract_pins.py

$(CHANNEL_BUILD)/stamps/views: $(CHANNEL_BUILD)/final.gds FORCE
	$(call stamp,$(CHANNEL_VIEWS_IN),views)

$(CHANNEL_VIEW_LEF): $(CHANNEL_BUILD)/stamps/views
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),views_slow,$(BACKEND_DIR)/views.tcl,$(CHANNEL_BACKEND_ENV) VIEW_CORNER=slow)
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),views_typical,$(BACKEND_DIR)/views.tcl,$(CHANNEL_BACKEND_ENV) VIEW_CORNER=typical)
	$(call backend_session,$(CHANNEL),$(CHANNEL_BUILD),views_fast,$(BACKEND_DIR)/views.tcl,$(CHANNEL_BACKEND_ENV) VIEW_CORNER=fast)
	@$(PYTHON) scripts/flow/abstract_pins.py $(CHANNEL_VIEW_DIR)/$(CHANNEL)_bloated.lef $@

$(CHANNEL_VIEW_LIBS): $(CHANNEL_VIEW_LEF)

# Top: own trunk and local trees, the partitions balanced by their views
TOP_CTS_IN := $(TOP_BUILD)/3_place.odb $(BACKEND_COMMON) $(FLOW_DIR)/top/cts.tcl \
  $(BACKEND_DIR)/partition_clock.tcl $(BACKEND_DIR)/hold_shift.tcl $(TOP_SDC_FILES) $(TOP_CHANNEL_VIEW_LIBS)

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/3_place.odb $(TOP_CHANNEL_VIEW_LEF) FORCE
	$(call stamp,$(TOP_CTS_IN),cts)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call backend_session,$(TOP),$(TOP_BUILD),4_1_cts,$(FLOW_DIR)/top/cts.tcl,$(TOP_BACKEND_ENV))
	$(call backend_session,$(TOP),$(TOP_BUILD),4_2_shift,$(BACKEND_DIR)/hold_shift.tcl,$(TOP_BACKEND_ENV))

# Top: global route and repair, then detailed route if the gate passes
TOP_GLOBAL_ROUTE_IN := $(TOP_BUILD)/4_cts.odb $(BACKEND_COMMON) $(BACKEND_DIR)/route_global.tcl $(TOP_SDC_FILES) \
  $(TOP_CHANNEL_VIEW_LIBS)

$(TOP_BUILD)/stamps/global_route: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_GLOBAL_ROUTE_IN),global_route hold $(TOP_ROUTE_HOLD_MARGIN_PS))

$(TOP_BUILD)/5_1_global.odb: $(TOP_BUILD)/stamps/global_route
	$(call backend_session,$(TOP),$(TOP_BUILD),5_1_global,$(BACKEND_DIR)/route_global.tcl,$(TOP_BACKEND_ENV) HOLD_MARGIN_PS=$(TOP_ROUTE_HOLD_MARGIN_PS))

TOP_ROUTE_IN := $(TOP_BUILD)/5_1_global.odb $(BACKEND_COMMON) $(BACKEND_DIR)/route_detail.tcl

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/5_1_global.odb FORCE
	$(call stamp,$(TOP_ROUTE_IN),route $(ROUTE_LIMITS))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/stamps/route
	$(call backend_session,$(TOP),$(TOP_BUILD),5_2_route,$(BACKEND_DIR)/route_detail.tcl,$(TOP_BACKEND_ENV))

# Top: post-route ECO on extracted parasitics
TOP_ECO_IN := $(TOP_BUILD)/5_2_route.odb $(BACKEND_COMMON) $(BACKEND_DIR)/eco_extract.tcl $(BACKEND_DIR)/eco.tcl $(TOP_SDC_FILES) \
  $(TOP_CHANNEL_VIEW_LIBS)

$(TOP_BUILD)/stamps/eco: $(TOP_BUILD)/5_2_route.odb FORCE
	$(call stamp,$(TOP_ECO_IN),eco hold $(ECO_HOLD_SWAP_MARGIN_PS))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/stamps/eco
	$(call backend_session,$(TOP),$(TOP_BUILD),5_3_extract,$(BACKEND_DIR)/eco_extract.tcl,$(TOP_BACKEND_ENV))
	$(call backend_session,$(TOP),$(TOP_BUILD),5_3_eco,$(BACKEND_DIR)/eco.tcl,$(TOP_BACKEND_ENV))

# Top: hold buffers after the ECO, with the touched nets routed again
TOP_HOLD_IN := $(TOP_BUILD)/5_3_eco.odb $(BACKEND_COMMON) $(BACKEND_DIR)/eco_hold.tcl \
  $(BACKEND_DIR)/eco_hold_route.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/stamps/eco_hold: $(TOP_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(TOP_HOLD_IN),eco_hold margin=$(TOP_ECO_BUFFER_MARGIN_PS))

$(TOP_BUILD)/5_4_hold.odb: $(TOP_BUILD)/stamps/eco_hold
	$(call backend_session,$(TOP),$(TOP_BUILD),5_4_hold,$(BACKEND_DIR)/eco_hold.tcl,$(TOP_BACKEND_ENV))
	$(call hold_route,$(TOP),$(TOP_BUILD),$(TOP_BACKEND_ENV))

# Top: fill, netlist, DEF, parasitics, and the GDS with the partition merged
TOP_FINAL_IN := $(TOP_BUILD)/5_4_hold.odb $(BACKEND_COMMON) $(BACKEND_DIR)/final.tcl \
  $(BACKEND_DIR)/gds.py $(TOP_SDC_FILES) $(TOP_CHANNEL_BUILD)/final.gds $(TOP_CHANNEL_VIEW_LIBS)

$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/5_4_hold.odb FORCE
	$(call stamp,$(TOP_FINAL_IN),final)

TOP_GDS_ARGS = --def $(TOP_BUILD)/final.def --top $(TOP) --tech $(LAYOUT_TECH) \
  --lef $(CELL_LEFS) $(RAM_LEFS) $(TOP_CHANNEL_VIEW_LEF) --gds $(CELL_GDS) \
  --block $(CHANNEL) $(TOP_CHANNEL_BUILD)/final.gds --empty 'fakeram7_.*'

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/final
	$(call backend_session,$(TOP),$(TOP_BUILD),6_final,$(BACKEND_DIR)/final.tcl,$(TOP_BACKEND_ENV))
	@echo "[$(TOP)] gds"
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/gds.py $(TOP_GDS_ARGS) --out $@ > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }

# Flat GDS: the partitions' contents moved into the top cell
$(TOP_BUILD)/$(TOP)_flat.gds: $(TOP_BUILD)/final.gds $(BACKEND_DIR)/gds.py
	@echo "[$(TOP)] flat gds"
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/gds.py $(TOP_GDS_ARGS) --flatten --out $@ \
	  > $(TOP_BUILD)/logs/6_flat_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/6_flat_gds.log; rm -f $@; exit 1; }

# Feed points of the static drop runs, for the sign-off settings: the top's
# bumps, and the M7 crossings over a partition from the top's grid
power-sources: $(TOP_BUILD)/2_2_pdn.odb scripts/flow/power_sources.py
	$(PYTHON) scripts/flow/power_sources.py top --bumps $(TOP_BUILD)/reports/bumps.csv \
	  --out signoff/$(TOP).power.toml
	$(OPENROAD) -python -no_splash -exit scripts/flow/power_sources.py partition \
	  --odb $(TOP_BUILD)/2_2_pdn.odb --out signoff/$(CHANNEL).power.toml

# Layout pictures, cells coloured by RTL unit from a finished level's
# database. They redraw on every call, so that a different source folder
# (CHANNEL_PICTURE_FROM=/path/to/a/kept/run) is never mistaken for up to date.
CHANNEL_PICTURE_FROM ?= $(CHANNEL_BUILD)
TOP_PICTURE_FROM     ?= $(TOP_BUILD)
CHANNEL_PICTURE_TITLE ?= $(CHANNEL)
TOP_PICTURE_TITLE    ?= $(TOP)
PICTURE_DIR          ?= build/pictures

# Unit map of a level: $(1) level, $(2) source folder
define unit_map
	@mkdir -p $(PICTURE_DIR)
	@$(OPENROAD) -python -no_splash -exit scripts/flow/unit_map.py --odb $(2)/final.odb \
	  --out $(PICTURE_DIR)/$(1)_units.json > $(PICTURE_DIR)/$(1)_units.log 2>&1 \
	  || { tail -n 20 $(PICTURE_DIR)/$(1)_units.log; exit 1; }
endef

# The partition is twice as tall as wide, so its picture is narrower
runs/$(CHANNEL)_layout.png: $(CHANNEL_PICTURE_FROM)/final.gds FORCE
	@echo "[$(CHANNEL)] picture from $(CHANNEL_PICTURE_FROM)"
	$(call unit_map,$(CHANNEL),$(CHANNEL_PICTURE_FROM))
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/picture.py --units $(PICTURE_DIR)/$(CHANNEL)_units.json \
	  --width 1000 --title '$(CHANNEL_PICTURE_TITLE)' --out $@

# The top's own cells are sparse, so each is drawn a pixel larger
runs/$(TOP)_layout.png: $(TOP_PICTURE_FROM)/final.gds $(CHANNEL_PICTURE_FROM)/final.gds FORCE
	@echo "[$(TOP)] picture from $(TOP_PICTURE_FROM) and $(CHANNEL_PICTURE_FROM)"
	$(call unit_map,$(CHANNEL),$(CHANNEL_PICTURE_FROM))
	$(call unit_map,$(TOP),$(TOP_PICTURE_FROM))
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/picture.py --units $(PICTURE_DIR)/$(TOP)_units.json \
	  --partition $(PICTURE_DIR)/$(CHANNEL)_units.json --grow 1 --title '$(TOP_PICTURE_TITLE)' --out $@

# Partition clock tree from its tree-stage database: trunk, taps, gates and
# leaf buffers by depth below the clock pin
runs/$(CHANNEL)_clock_tree.png: $(CHANNEL_BUILD)/4_cts.odb scripts/flow/clock_dump.py scripts/flow/clock_picture.py
	@mkdir -p $(PICTURE_DIR)
	@$(OPENROAD) -python -no_splash -exit scripts/flow/clock_dump.py --odb $< \
	  --out $(PICTURE_DIR)/$(CHANNEL)_clock.json 2>&1 | grep -v ORD-0039
	@$(KLAYOUT_PYTHON) scripts/flow/clock_picture.py --tree $(PICTURE_DIR)/$(CHANNEL)_clock.json --width 1000 --out $@

# Partition clock arrival by branch kind, for the run record
BREAKDOWN_FROM ?= $(CHANNEL_BUILD)
BREAKDOWN_RUN ?= latest
BREAKDOWN_DIR := build/clock_breakdown/$(BREAKDOWN_RUN)
.PHONY: clock-breakdown
clock-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@for corner in slow fast; do \
	  $(CHANNEL_BACKEND_ENV) BUILD_DIR=$(BREAKDOWN_DIR) CLOCK_CORNER=$$corner CLOCK_DATABASE=$(BREAKDOWN_FROM)/final.odb \
	    CLOCK_SPEF=$(BREAKDOWN_FROM)/parasitics/$$corner.spef CLOCK_TABLE=$(BREAKDOWN_DIR)/$$corner.tsv \
	    $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/flow/clock_breakdown.tcl > $(BREAKDOWN_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(BREAKDOWN_DIR)/$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/flow/clock_breakdown_table.py --run $(BREAKDOWN_RUN) \
	  slow=$(BREAKDOWN_DIR)/slow.tsv fast=$(BREAKDOWN_DIR)/fast.tsv > $(BREAKDOWN_DIR)/table.rst
	@cat $(BREAKDOWN_DIR)/table.rst

# Checksums of every stage database of both levels, to compare two builds
CHECKSUM_FROM ?= build
CHECKSUM_OUT ?= build/stage_checksums.txt
.PHONY: stage-checksums
stage-checksums:
	$(PYTHON) scripts/flow/stage_checksums.py --build $(CHECKSUM_FROM) --out $(CHECKSUM_OUT)

channel-cts: $(CHANNEL_BUILD)/4_cts.odb
channel-route: $(CHANNEL_BUILD)/5_2_route.odb
channel-eco: $(CHANNEL_BUILD)/5_3_eco.odb
channel-final: $(CHANNEL_BUILD)/final.gds
channel-views: $(CHANNEL_VIEW_LEF)
channel-picture: runs/$(CHANNEL)_layout.png
channel-clock-picture: runs/$(CHANNEL)_clock_tree.png
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/final.gds
top-picture: runs/$(TOP)_layout.png
flat-gds: $(TOP_BUILD)/$(TOP)_flat.gds

endif
