# Release 1.3 at the top: the released top with the ECO's partition
#
# Not included by the Makefile since release 1.4, whose top is a new run
# (mk/eco_top.mk). It runs as make eco-top at commit d7a62e4.
#
# The top keeps its netlist, placement and every layer, so its netlist, DEF,
# constraints and parasitics are release 1.2.1's, copied, and its database is
# that DEF read on the ECO partition's abstract. Its GDS
# is merged again with the ECO's partition, and the patched RTL is synthesized
# once more for the equivalence check. Every stage hashes its inputs, as the
# released flow does.

ECO_TOP_BUILD := build/$(TOP)_eco
RELEASE_TOP_BUILD := $(TOP_BUILD)
ECO_TOP_FILES = $(addprefix $(ECO_SRC)/,$(TOP_FILES))
ECO_VIEW_LIBS = $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/$(CHANNEL)_$(corner).lib)
ECO_TOP_COPIED := final.def final.v final.sdc parasitics/slow.spef parasitics/typical.spef \
  parasitics/fast.spef

.PHONY: eco-top-synth eco-top eco-top-flat-gds

# Patched synthesis of the top alone, on the ECO partition's slow view
ECO_TOP_SYNTH_IN = $(ECO_TOP_FILES) $(TOP_FLOW)/synth.tcl $(FLOW_DIR)/synth/synth.tcl \
  $(FLOW_DIR)/common/platform.tcl $(ECO_VIEW_DIR)/$(CHANNEL)_slow.lib

$(ECO_TOP_BUILD)/stamps/synth: $(ECO_SRC)/.patched $(ECO_VIEW_LEF) FORCE
	$(call stamp,$(ECO_TOP_SYNTH_IN),eco synth $(TOP_FILES) $(TOP_PERIOD_PS))

$(ECO_TOP_BUILD)/synth.v: $(ECO_TOP_BUILD)/stamps/synth
	@mkdir -p $(ECO_TOP_BUILD)/logs $(ECO_TOP_BUILD)/reports
	@echo "[$(TOP) eco] synth"
	@$(TOP_ENV) CHANNEL_LIB_SLOW=$(ECO_VIEW_DIR)/$(CHANNEL)_slow.lib SYNTH_FILES="$(ECO_TOP_FILES)" \
	  SYNTH_NETLIST=$@ CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_REPORTS=$(ECO_TOP_BUILD)/reports \
	  SYNTH_WORK=$(ECO_TOP_BUILD)/synth $(YOSYS) -c $(TOP_FLOW)/synth.tcl > $(ECO_TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_BUILD)/logs/synth.log; echo "[$(TOP) eco] synth failed"; rm -f $@; exit 1; }
	@if cmp -s $@ $(RELEASE_TOP_BUILD)/synth.v; then echo "[$(TOP) eco] synth: equal to the released netlist"; \
	  else echo "[$(TOP) eco] synth: differs from the released netlist"; fi

eco-top-synth: $(ECO_TOP_BUILD)/synth.v

# Released outputs, copied; database and GDS on the ECO's partition
ECO_TOP_FINAL_IN = $(addprefix $(RELEASE_TOP_BUILD)/,$(ECO_TOP_COPIED)) $(ECO_CHANNEL_BUILD)/final.gds \
  $(ECO_VIEW_LEF) $(ECO_VIEW_LIBS) $(BACKEND_DIR)/gds.py $(ECO_FLOW_DIR)/top_db.tcl

$(ECO_TOP_BUILD)/stamps/final: release-start-top $(ECO_VIEW_LEF) FORCE
	$(call stamp,$(ECO_TOP_FINAL_IN),eco final)

ECO_TOP_GDS_ARGS = --def $(ECO_TOP_BUILD)/final.def --top $(TOP) --tech $(LAYOUT_TECH) \
  --lef $(CELL_LEFS) $(RAM_LEFS) $(ECO_VIEW_LEF) --gds $(CELL_GDS) \
  --block $(CHANNEL) $(ECO_CHANNEL_BUILD)/final.gds --empty 'fakeram7_.*'

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/stamps/final
	@mkdir -p $(ECO_TOP_BUILD)/logs $(ECO_TOP_BUILD)/parasitics
	@echo "[$(TOP) eco] released database copied"
	@for file in $(ECO_TOP_COPIED); do cp $(RELEASE_TOP_BUILD)/$$file $(ECO_TOP_BUILD)/$$file || exit 1; done
	@echo "[$(TOP) eco] database"
	@ECO_LEFS="$(CELL_LEFS) $(RAM_LEFS) $(ECO_VIEW_LEF)" ECO_DEF=$(ECO_TOP_BUILD)/final.def \
	  ECO_ODB=$(ECO_TOP_BUILD)/final.odb $(FLOW_OPENROAD) -no_init -no_splash -exit $(ECO_FLOW_DIR)/top_db.tcl \
	  > $(ECO_TOP_BUILD)/logs/6_database.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_BUILD)/logs/6_database.log; rm -f $(ECO_TOP_BUILD)/final.odb; exit 1; }
	@! grep -m 5 -E '^\[ERROR|^Error:' $(ECO_TOP_BUILD)/logs/6_database.log || exit 1
	@echo "[$(TOP) eco] gds"
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/gds.py $(ECO_TOP_GDS_ARGS) --out $@ > $(ECO_TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_BUILD)/logs/6_gds.log; rm -f $@; exit 1; }

# Flat GDS: the ECO partitions' contents moved into the top cell
$(ECO_TOP_BUILD)/$(TOP)_flat.gds: $(ECO_TOP_BUILD)/final.gds
	@echo "[$(TOP) eco] flat gds"
	@$(KLAYOUT_PYTHON) $(BACKEND_DIR)/gds.py $(ECO_TOP_GDS_ARGS) --flatten --out $@ \
	  > $(ECO_TOP_BUILD)/logs/6_flat_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_BUILD)/logs/6_flat_gds.log; rm -f $@; exit 1; }

eco-top: $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/synth.v
eco-top-flat-gds: $(ECO_TOP_BUILD)/$(TOP)_flat.gds
