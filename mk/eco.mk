# Release 1.3 ECO sources: a copy of the released sources with eco/*.patch applied,
# and its design descriptions from mk/eco_designs.py

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_COPY := rtl tb model tests design.json designs constraints signoff doc scripts flow Makefile mk eco

# Files are listed in the recipes, so that a make without eco-src never walks the tree
ECO_FILES = find $(ECO_COPY) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort

.PHONY: eco-src FORCE

eco-src: $(ECO_SRC)/.patched

# Content hashes of every copied file and patch. The file is rewritten only when
# a hash, a name or the list changes, so a touched file redoes nothing.
$(ECO_BUILD)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(ECO_FILES) | xargs -d '\n' sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-src: inputs changed"; fi

# The copy is made afresh each time. patch runs without fuzz and keeps no
# rejects, so a patch that does not apply exactly fails the target and leaves
# no stamp behind.
$(ECO_SRC)/.patched: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	$(ECO_FILES) | tar -c -f - --no-recursion -T - | tar -x -f - -C $(ECO_SRC)
	@for patch_file in $$(LC_ALL=C ls eco/*.patch); do \
	  echo "patch -p1 < $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC) -i $(CURDIR)/$$patch_file || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	done
	$(PYTHON) mk/eco_designs.py --src $(ECO_SRC) --out $(ECO_BUILD)
	sha256sum eco/*.patch > $@

# Bad input of the ECO's bench: the blank run on a second copy whose blank
# registers copy the token register just ahead of the output register. The
# bench is compiled at -O0, because its main process alone is one C++ file of
# over 20 MB that takes more than ten minutes at -O1, and the run needs only
# a few seconds.
ECO_FAULT := $(ECO_BUILD)/fault_blank_late_copy
ECO_BENCH_JOBS ?= $(SIGNOFF_JOBS)

# A run passes when its last line before Verilator's own report is BENCH PASS
# and it printed no BENCH FAIL or error
ECO_BLANK_RUN = $(ECO_FAULT)/obj/bench +test=blank +period_ns=1 2>&1 | awk '{ print } !/^- / { last = $$0 } \
  /BENCH FAIL|%Error/ { failed = 1 } END { exit failed || last != "BENCH PASS" }'

.PHONY: fault-eco-blank

fault-eco-blank: eco-src
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)
	cp -r $(ECO_SRC) $(ECO_FAULT)/src
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_FAULT)/src \
	  -i $(CURDIR)/tests/faults/blank_late_copy.patch
	cd $(ECO_FAULT)/src && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module bcc_tb -o bench --Mdir ../obj -j $(ECO_BENCH_JOBS) -Itb \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O1' \
	  tb/models/*.sv $$($(PYTHON) -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])') \
	  > ../build.log 2>&1 || { tail -n 20 ../build.log; echo "fault-eco-blank: the bench did not build"; exit 1; }
	$(call expect_failure,eco_blank,$(ECO_BLANK_RUN),MISMATCH run blank .* with BLANK)
	@grep -m 1 'MISMATCH run blank' $(FAULTS_OUT)/eco_blank.log

# ECO checks in CI: the copy's model tests, the sources and the bench on the
# patched copy at both levels, and the bench's bad input
ECO_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci-eco test-eco signoff-eco-function signoff-eco-function-top signoff-eco-function-channel

ci-eco: signoff-eco-function fault-eco-blank fault-eco-sweep-y test-eco

test-eco: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s tests -p 'test_*.py'

signoff-eco-function: signoff-eco-function-top signoff-eco-function-channel

signoff-eco-function-top: eco-src
	$(SIGNOFF) run signoff/bcc_top_eco.toml --only $(ECO_FUNCTION_CHECKS) \
	  --out build/signoff_ci/bcc_top_eco.function -j $(SIGNOFF_JOBS)

signoff-eco-function-channel: eco-src
	$(SIGNOFF) run signoff/bcc_channel_eco.toml --only $(ECO_FUNCTION_CHECKS) \
	  --out build/signoff_ci/bcc_channel_eco.function -j $(SIGNOFF_JOBS)
