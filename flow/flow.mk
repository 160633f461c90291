# Physical flow of the partition, included by the top Makefile
#
# A stage runs again when the content of one of its inputs changes. Each stage
# has a stamp file holding the hashes of its inputs and settings, rewritten
# only when they differ, so file dates alone never trigger a rebuild.

FLOW_DIR        := flow
FLOW_SCRIPTS    := scripts/flow
FLOW_THREADS    ?= 4
PYTHON          ?= python3
PYTHON_EXE      ?= python3
OPENROAD        ?= openroad
YOSYS           ?= yosys

CHANNEL         := bcc_channel
CHANNEL_BUILD   ?= build/$(CHANNEL)
CHANNEL_MACROS  := fakeram7_128x64 fakeram7_256x32
CHANNEL_CHAINS  := $(shell sed -n 's/.*CHANNEL_CHAINS *= *\([0-9]*\).*/\1/p' rtl/bcc_pkg.sv)
CLOCK_PERIOD_PS := 1000

# RTL from the design description when it exists
CHANNEL_DESIGN  := designs/$(CHANNEL).json
ifneq ($(wildcard $(CHANNEL_DESIGN)),)
CHANNEL_GLOBS   := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHANNEL_DESIGN))
CHANNEL_FILES   ?= $(foreach pattern,$(CHANNEL_GLOBS),$(sort $(wildcard $(pattern))))
else
CHANNEL_FILES   ?= rtl/bcc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/channel/*.sv)) rtl/bcc_channel.sv
endif

# The flow reads the mode-free file, which leaves scan_en free so that shift
# paths are repaired too. The sign-off modes read the .func and .shift files.
CHANNEL_SDC     ?= $(firstword $(wildcard constraints/$(CHANNEL).sdc) constraints/$(CHANNEL).func.sdc)

.DELETE_ON_ERROR:
.PHONY: FORCE channel-synth channel-floorplan channel-pdn channel-scan channel-global \
        channel-place channel-abstract channel-clean

# Stamp of a stage: hashes of its input files, then its settings
define channel_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# One OpenROAD session of a stage, its log kept
define channel_stage
	@mkdir -p $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports
	@echo "[$(CHANNEL)] $(1)"
	@$(CHANNEL_ENV) $(3) $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  $(2) > $(CHANNEL_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(CHANNEL_BUILD)/logs/$(1).log; echo "[$(CHANNEL)] $(1) failed"; exit 1; }
	@$(PYTHON) $(FLOW_SCRIPTS)/log_check.py $(CHANNEL_BUILD)/logs/$(1).log
endef

CHANNEL_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) LEVEL=$(CHANNEL) \
  LEVEL_MACROS="$(CHANNEL_MACROS)" FLOW_THREADS=$(FLOW_THREADS) BUILD_DIR=$(CHANNEL_BUILD) \
  SDC_FILE=$(CHANNEL_SDC) SCAN_CHAINS=$(CHANNEL_CHAINS) TMPDIR=/tmp

COMMON_TCL := $(FLOW_DIR)/common/platform.tcl $(FLOW_DIR)/common/procs.tcl

# Synthesis
CHANNEL_SYNTH_IN := $(CHANNEL_FILES) $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/common/platform.tcl \
  $(FLOW_SCRIPTS)/synth_summary.py

$(CHANNEL_BUILD)/stamps/synth: FORCE
	$(call channel_stamp,$(CHANNEL_SYNTH_IN),$(CHANNEL_FILES) $(CLOCK_PERIOD_PS) $(CHANNEL_MACROS))

$(CHANNEL_BUILD)/synth.v: $(CHANNEL_BUILD)/stamps/synth
	@mkdir -p $(CHANNEL_BUILD)/logs $(CHANNEL_BUILD)/reports
	@echo "[$(CHANNEL)] synth"
	@$(CHANNEL_ENV) SYNTH_FILES="$(CHANNEL_FILES)" SYNTH_NETLIST=$@ CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  SYNTH_REPORTS=$(CHANNEL_BUILD)/reports SYNTH_WORK=$(CHANNEL_BUILD)/synth \
	  $(YOSYS) -c $(FLOW_DIR)/synth/synth.tcl > $(CHANNEL_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(CHANNEL_BUILD)/logs/synth.log; echo "[$(CHANNEL)] synth failed"; rm -f $@; exit 1; }
	@$(PYTHON) $(FLOW_SCRIPTS)/synth_summary.py --top $(CHANNEL) \
	  --units $(CHANNEL_BUILD)/synth/stat_units.json --flat $(CHANNEL_BUILD)/synth/stat_flat.json \
	  --liberty $(CHANNEL_BUILD)/synth/*.lib --out $(CHANNEL_BUILD)/reports/synth_stat.txt \
	  || { rm -f $@; exit 1; }

# Floorplan, macros, taps and pins
CHANNEL_FLOORPLAN_IN := $(CHANNEL_BUILD)/synth.v $(COMMON_TCL) $(FLOW_SCRIPTS)/channel_floorplan.py \
  $(FLOW_SCRIPTS)/flowdb.py

$(CHANNEL_BUILD)/stamps/floorplan: $(CHANNEL_BUILD)/synth.v FORCE
	$(call channel_stamp,$(CHANNEL_FLOORPLAN_IN),floorplan)

$(CHANNEL_BUILD)/2_1_floorplan.odb: $(CHANNEL_BUILD)/stamps/floorplan
	$(call channel_stage,2_1_floorplan,-python $(FLOW_SCRIPTS)/channel_floorplan.py)

# Power grid
CHANNEL_PDN_IN := $(CHANNEL_BUILD)/2_1_floorplan.odb $(COMMON_TCL) $(FLOW_DIR)/channel/pdn.tcl

$(CHANNEL_BUILD)/stamps/pdn: $(CHANNEL_BUILD)/2_1_floorplan.odb FORCE
	$(call channel_stamp,$(CHANNEL_PDN_IN),pdn)

$(CHANNEL_BUILD)/2_2_pdn.odb: $(CHANNEL_BUILD)/stamps/pdn
	$(call channel_stage,2_2_pdn,$(FLOW_DIR)/channel/pdn.tcl)

# Scan flops and clock-gate test enables
CHANNEL_SCAN_IN := $(CHANNEL_BUILD)/2_2_pdn.odb $(COMMON_TCL) $(FLOW_SCRIPTS)/scan_swap.py \
  $(FLOW_SCRIPTS)/flowdb.py

$(CHANNEL_BUILD)/stamps/scan: $(CHANNEL_BUILD)/2_2_pdn.odb FORCE
	$(call channel_stamp,$(CHANNEL_SCAN_IN),scan)

$(CHANNEL_BUILD)/2_3_scan.odb: $(CHANNEL_BUILD)/stamps/scan
	$(call channel_stage,2_3_scan,-python $(FLOW_SCRIPTS)/scan_swap.py)

# Global placement
CHANNEL_GLOBAL_IN := $(CHANNEL_BUILD)/2_3_scan.odb $(COMMON_TCL) $(FLOW_DIR)/channel/global_place.tcl \
  $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/global: $(CHANNEL_BUILD)/2_3_scan.odb FORCE
	$(call channel_stamp,$(CHANNEL_GLOBAL_IN),global)

$(CHANNEL_BUILD)/3_1_global.odb: $(CHANNEL_BUILD)/stamps/global
	$(call channel_stage,3_1_global,$(FLOW_DIR)/channel/global_place.tcl)

# Scan stitch by location
CHANNEL_STITCH_IN := $(CHANNEL_BUILD)/3_1_global.odb $(COMMON_TCL) $(FLOW_SCRIPTS)/scan_stitch.py \
  $(FLOW_SCRIPTS)/flowdb.py

$(CHANNEL_BUILD)/stamps/stitch: $(CHANNEL_BUILD)/3_1_global.odb FORCE
	$(call channel_stamp,$(CHANNEL_STITCH_IN),stitch $(CHANNEL_CHAINS))

$(CHANNEL_BUILD)/3_2_stitch.odb: $(CHANNEL_BUILD)/stamps/stitch
	$(call channel_stage,3_2_stitch,-python $(FLOW_SCRIPTS)/scan_stitch.py)

# Repair and detailed placement
CHANNEL_PLACE_IN := $(CHANNEL_BUILD)/3_2_stitch.odb $(COMMON_TCL) $(FLOW_DIR)/channel/detail_place.tcl \
  $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/place: $(CHANNEL_BUILD)/3_2_stitch.odb FORCE
	$(call channel_stamp,$(CHANNEL_PLACE_IN),place)

$(CHANNEL_BUILD)/3_place.odb: $(CHANNEL_BUILD)/stamps/place
	$(call channel_stage,3_place,$(FLOW_DIR)/channel/detail_place.tcl)
	@$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py --def $(CHANNEL_BUILD)/3_place.def --out runs/$(CHANNEL)_place.png \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(addsuffix .lef,$(CHANNEL_MACROS)))

# Abstract for the top, one session a corner
CHANNEL_ABSTRACT_IN := $(CHANNEL_BUILD)/3_place.odb $(COMMON_TCL) $(FLOW_DIR)/channel/abstract.tcl \
  $(CHANNEL_SDC)

$(CHANNEL_BUILD)/stamps/abstract: $(CHANNEL_BUILD)/3_place.odb FORCE
	$(call channel_stamp,$(CHANNEL_ABSTRACT_IN),abstract)

$(CHANNEL_BUILD)/abstract/$(CHANNEL).lef: $(CHANNEL_BUILD)/stamps/abstract
	@mkdir -p $(CHANNEL_BUILD)/abstract
	$(call channel_stage,abstract_lef,$(FLOW_DIR)/channel/abstract.tcl)
	$(call channel_stage,abstract_slow,$(FLOW_DIR)/channel/abstract.tcl,CORNER=slow)
	$(call channel_stage,abstract_typical,$(FLOW_DIR)/channel/abstract.tcl,CORNER=typical)
	$(call channel_stage,abstract_fast,$(FLOW_DIR)/channel/abstract.tcl,CORNER=fast)

# Targets
$(CHANNEL_SDC):
	@echo "[$(CHANNEL)] no constraints at $@; give CHANNEL_SDC=FILE" && exit 1

channel-synth: $(CHANNEL_BUILD)/synth.v
channel-floorplan: $(CHANNEL_BUILD)/2_1_floorplan.odb
channel-pdn: $(CHANNEL_BUILD)/2_2_pdn.odb
channel-scan: $(CHANNEL_BUILD)/2_3_scan.odb
channel-global: $(CHANNEL_BUILD)/3_1_global.odb
channel-place: $(CHANNEL_BUILD)/3_place.odb
channel-abstract: $(CHANNEL_BUILD)/abstract/$(CHANNEL).lef

channel-clean:
	rm -rf $(CHANNEL_BUILD)
