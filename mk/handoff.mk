# Hand-off views of both levels and the flat timing excerpts

PYTHON ?= python3
OPENROAD ?= openroad
HANDOFF_CHANNEL_DIR ?= build/bcc_channel
HANDOFF_TOP_DIR ?= build/bcc_top
CHANNEL_RUN ?=
TOP_RUN ?=
HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 2
FLAT_TIMING_OUT := $(HANDOFF_DIR)/flat_timing
HANDOFF_SIGNOFF_DIR ?= build/signoff
READBACK_OUT := build/handoff_readback

.PHONY: handoff flat-timing-excerpts handoff-readback fault-handoff-readback fault-handoff-eco-copy

# Only finished builds are read. Nothing here depends on a flow target, and a
# missing or mismatched input stops the script.
handoff:
	$(PYTHON) scripts/flow/handoff.py --channel $(HANDOFF_CHANNEL_DIR) --top $(HANDOFF_TOP_DIR) \
	  --channel-run '$(CHANNEL_RUN)' --top-run '$(TOP_RUN)' --out $(HANDOFF_DIR) \
	  --openroad $(OPENROAD) --threads $(HANDOFF_THREADS)

# The check's own verdict goes into the excerpts. A miss there is still an
# excerpt, but a session that left no report fails the target. Each session
# runs two threads of its own, so they go one at a time.
FLAT_TIMING_CHECK = $(PYTHON) scripts/checks/check_flat_timing.py $(HANDOFF_TOP_DIR) $(HANDOFF_CHANNEL_DIR) \
  --out $(FLAT_TIMING_OUT) --jobs 1
FLAT_TIMING_MAKE = make flat-timing-excerpts \
  $(if $(filter-out build/bcc_top,$(HANDOFF_TOP_DIR)),HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR)) \
  $(if $(filter-out build/bcc_channel,$(HANDOFF_CHANNEL_DIR)),HANDOFF_CHANNEL_DIR=$(HANDOFF_CHANNEL_DIR)) \
  TOP_RUN=$(TOP_RUN) CHANNEL_RUN=$(CHANNEL_RUN)

flat-timing-excerpts:
	@test -n '$(TOP_RUN)' -a -n '$(CHANNEL_RUN)' || { echo "flat-timing-excerpts: set TOP_RUN and CHANNEL_RUN"; exit 1; }
	@rm -rf $(FLAT_TIMING_OUT)
	@mkdir -p $(FLAT_TIMING_OUT)
	@echo "$(FLAT_TIMING_CHECK)"
	@status=0; $(FLAT_TIMING_CHECK) > $(FLAT_TIMING_OUT)/check.log 2>&1 || status=$$?; \
	  tail -n 12 $(FLAT_TIMING_OUT)/check.log; \
	  $(PYTHON) scripts/flow/flat_timing_excerpts.py $(FLAT_TIMING_OUT) \
	    --top-run '$(TOP_RUN)' --channel-run '$(CHANNEL_RUN)' --status $$status \
	    --make-command '$(strip $(FLAT_TIMING_MAKE))' --check-command '$(FLAT_TIMING_CHECK)' --out runs/flat_timing.rst

# Hand-off constraints read back
# One fresh sta session for each level, mode and corner, two at a time, set
# against the sign-off run of the same GDS. The slack itself is only reported.
READBACK = $(PYTHON) scripts/flow/handoff_readback.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF_DIR)

handoff-readback:
	$(READBACK) --out $(READBACK_OUT)

# A top SDC cut short inside a command, and one that names a port the netlist
# lacks
fault-handoff-readback:
	@mkdir -p $(FAULTS_OUT)
	$(PYTHON) tests/faults/break_sdc.py $(HANDOFF_DIR)/bcc_top/bcc_top.func.sdc $(FAULTS_OUT)/bcc_top.func.cut.sdc --cut
	$(call expect_failure,handoff_readback_cut,$(READBACK) --levels bcc_top --modes func --corners slow \
	  --sdc bcc_top.func=$(FAULTS_OUT)/bcc_top.func.cut.sdc --out $(FAULTS_OUT)/handoff_readback_cut,incomplete command)
	$(PYTHON) tests/faults/break_sdc.py $(HANDOFF_DIR)/bcc_top/bcc_top.func.sdc $(FAULTS_OUT)/bcc_top.func.port.sdc \
	  --port 'feed_valid[3]' 'feed_valid[4]'
	$(call expect_failure,handoff_readback_port,$(READBACK) --levels bcc_top --modes func --corners slow \
	  --sdc bcc_top.func=$(FAULTS_OUT)/bcc_top.func.port.sdc --out $(FAULTS_OUT)/handoff_readback_port,not found)

# An ECO top whose copied netlist is not the one its stamp recorded: links to
# the ECO top's files, with final.v edited and kept older than the database
FAULT_ECO_TOP := $(FAULTS_OUT)/handoff_eco_top

fault-handoff-eco-copy:
	@test -f build/$(TOP)_eco/final.odb || { echo "fault-handoff-eco-copy: build/$(TOP)_eco is not built"; exit 1; }
	@rm -rf $(FAULT_ECO_TOP) && mkdir -p $(FAULT_ECO_TOP)
	@for file in build/$(TOP)_eco/*; do ln -s $(CURDIR)/$$file $(FAULT_ECO_TOP)/; done
	@rm $(FAULT_ECO_TOP)/final.v
	@sed '1s|^|// edited\n|' build/$(TOP)_eco/final.v > $(FAULT_ECO_TOP)/final.v
	@touch -r build/$(TOP)_eco/final.v $(FAULT_ECO_TOP)/final.v
	$(call expect_failure,handoff_eco_copy,$(PYTHON) scripts/flow/handoff.py --channel $(HANDOFF_CHANNEL_DIR) \
	  --top $(FAULT_ECO_TOP) --channel-run fault --top-run fault --out $(FAULTS_OUT)/handoff_eco_copy_out \
	  --openroad $(OPENROAD) --threads 1,differs from the file that)
