# Physical flow of bcc_top, synthesis to placement
#
# The partitions enter as the abstract and Liberty views that the partition's
# own flow writes, by default those of the routed partition. CI points
# TOP_VIEWS at the placed partition's abstract, to stop short of routing.

ifndef TOP_FLOW_MK
TOP_FLOW_MK := 1

FLOW_DIR        ?= flow
FLOW_SCRIPTS    ?= scripts/flow
PYTHON          ?= python3
OPENROAD        ?= openroad
YOSYS           ?= yosys

TOP             := bcc_top
TOP_BUILD       ?= build/$(TOP)
TOP_FLOW        := flow/top
TOP_THREADS     := 4
TOP_PERIOD_PS   := 1000
# The flow reads the shared file alone, which leaves scan_en and test_mode free
TOP_FLOW_SDC    ?= constraints/$(TOP).sdc
TOP_FILES       ?= rtl/bcc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/bcc_top.sv

TOP_VIEWS       ?= build/bcc_channel/views
TOP_CHANNEL_LEF := $(TOP_VIEWS)/bcc_channel.lef
TOP_CHANNEL_LIB_SLOW := $(TOP_VIEWS)/bcc_channel_slow.lib
TOP_CHANNEL_LIB_FAST := $(TOP_VIEWS)/bcc_channel_fast.lib

TOP_ENV = FLOW_DIR=$(FLOW_DIR) TOP_FLOW_DIR=$(TOP_FLOW) LEVEL=$(TOP) LEVEL_MACROS= \
  FLOW_THREADS=$(TOP_THREADS) ROUTE_TOP=M7 BUILD_DIR=$(TOP_BUILD) TOP_SDC=$(TOP_FLOW_SDC) \
  EXTRA_LEFS=$(TOP_CHANNEL_LEF) EXTRA_LIBS_SLOW=$(TOP_CHANNEL_LIB_SLOW) \
  EXTRA_LIBS_FAST=$(TOP_CHANNEL_LIB_FAST) CHANNEL_LIB_SLOW=$(TOP_CHANNEL_LIB_SLOW) \
  TOP_RUNS=runs QT_QPA_PLATFORM=offscreen TMPDIR=/tmp

TOP_COMMON := $(FLOW_DIR)/common/platform.tcl $(TOP_FLOW)/load.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE top-synth top-floorplan top-pdn top-scan top-global top-place top-clean

# Stamp of a stage: hashes of its input files, then its settings
ifndef stamp
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
endif

# One OpenROAD session of a stage; an ERROR line in its log fails it
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "[$(TOP)] $(1)"
	@$(TOP_ENV) $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) \
	  $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "[$(TOP)] $(1) failed"; exit 1; }
	@! grep -m 5 -E '^\[ERROR|^Error:' $(TOP_BUILD)/logs/$(1).log || { echo "[$(TOP)] $(1) failed"; exit 1; }
endef

# Partition views from the partition's own flow, brought up to date first:
# the abstract of its placed database, or the views of its routed one
ifeq ($(TOP_VIEWS),build/bcc_channel/abstract)
TOP_VIEW_GOAL := channel-abstract
endif
ifeq ($(TOP_VIEWS),build/bcc_channel/views)
TOP_VIEW_GOAL := channel-views
endif

# Synthesis of the top alone
TOP_SYNTH_IN := $(TOP_FILES) $(TOP_FLOW)/synth.tcl $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/common/platform.tcl \
  $(FLOW_SCRIPTS)/synth_summary.py $(TOP_CHANNEL_LIB_SLOW)

$(TOP_BUILD)/stamps/synth: $(TOP_VIEW_GOAL) FORCE
	$(call stamp,$(TOP_SYNTH_IN),$(TOP_FILES) $(TOP_PERIOD_PS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "[$(TOP)] synth"
	@$(TOP_ENV) SYNTH_FILES="$(TOP_FILES)" SYNTH_NETLIST=$@ CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  SYNTH_REPORTS=$(TOP_BUILD)/reports SYNTH_WORK=$(TOP_BUILD)/synth \
	  $(YOSYS) -c $(TOP_FLOW)/synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/synth.log; echo "[$(TOP)] synth failed"; rm -f $@; exit 1; }
	@$(PYTHON) $(FLOW_SCRIPTS)/synth_summary.py --top $(TOP) \
	  --units $(TOP_BUILD)/synth/stat_units.json --flat $(TOP_BUILD)/synth/stat_flat.json \
	  --liberty $(TOP_BUILD)/synth/*.lib --out $(TOP_BUILD)/reports/synth_stat.txt \
	  || { rm -f $@; exit 1; }

# Floorplan, partitions, pins and taps
TOP_FLOORPLAN_IN := $(TOP_BUILD)/synth.v $(TOP_COMMON) $(TOP_CHANNEL_LEF) $(TOP_FLOW_SDC) \
  $(FLOW_SCRIPTS)/top_floorplan.py

$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/synth.v $(TOP_VIEW_GOAL) FORCE
	$(call stamp,$(TOP_FLOORPLAN_IN),floorplan)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_stage,2_1_floorplan,-python $(FLOW_SCRIPTS)/top_floorplan.py)

# Power grid
TOP_PDN_IN := $(TOP_BUILD)/2_1_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl

$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(TOP_PDN_IN),pdn)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call top_stage,2_2_pdn,$(TOP_FLOW)/pdn.tcl)

# Scan flops and clock-gate test enables
TOP_SCAN_IN := $(TOP_BUILD)/2_2_pdn.odb $(FLOW_SCRIPTS)/top_scan.py

$(TOP_BUILD)/stamps/scan: $(TOP_BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$(TOP_SCAN_IN),scan)

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/stamps/scan
	$(call top_stage,2_3_scan,-python $(FLOW_SCRIPTS)/top_scan.py)

# Global placement
TOP_GLOBAL_IN := $(TOP_BUILD)/2_3_scan.odb $(TOP_COMMON) $(TOP_FLOW)/global_place.tcl $(TOP_FLOW_SDC) \
  $(TOP_CHANNEL_LIB_SLOW)

$(TOP_BUILD)/stamps/global: $(TOP_BUILD)/2_3_scan.odb FORCE
	$(call stamp,$(TOP_GLOBAL_IN),global)

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/stamps/global
	$(call top_stage,3_1_global,$(TOP_FLOW)/global_place.tcl)

# Scan stitch by location, chains 8 and 9
TOP_STITCH_IN := $(TOP_BUILD)/3_1_global.odb $(FLOW_SCRIPTS)/top_stitch.py

$(TOP_BUILD)/stamps/stitch: $(TOP_BUILD)/3_1_global.odb FORCE
	$(call stamp,$(TOP_STITCH_IN),stitch)

$(TOP_BUILD)/3_2_stitch.odb: $(TOP_BUILD)/stamps/stitch
	$(call top_stage,3_2_stitch,-python $(FLOW_SCRIPTS)/top_stitch.py)

# Repair, detailed placement, timing and picture
TOP_PLACE_IN := $(TOP_BUILD)/3_2_stitch.odb $(TOP_COMMON) $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/scan_tree.tcl $(TOP_FLOW_SDC) \
  $(TOP_CHANNEL_LIB_SLOW)

$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/3_2_stitch.odb FORCE
	$(call stamp,$(TOP_PLACE_IN),place)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place
	$(call top_stage,3_place,$(TOP_FLOW)/detail_place.tcl)

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn: $(TOP_BUILD)/2_2_pdn.odb
top-scan: $(TOP_BUILD)/2_3_scan.odb
top-global: $(TOP_BUILD)/3_1_global.odb
top-place: $(TOP_BUILD)/3_place.odb

top-clean:
	rm -rf $(TOP_BUILD)

endif
