# Bad input of the bench's sweep y runs: a second copy with every ECO patch but the
# generator's own, so that it holds release 1.3's generator, and the bench built as
# for fault-eco-blank. Both runs must fail on the zero samples of rows that the
# writers have passed.
ECO_SWEEP_FAULT = $(ECO_BUILD)/fault_sweep_y
ECO_SWEEP_SKIP = eco/sweep_y_rtl.patch

ECO_SWEEP_RUN = $(ECO_SWEEP_FAULT)/obj/bench +test=$(1) +period_ns=1 2>&1 | awk '{ print } !/^- / { last = $$0 } \
  /BENCH FAIL|%Error/ { failed = 1 } END { exit failed || last != "BENCH PASS" }'

.PHONY: fault-eco-sweep-y

fault-eco-sweep-y: eco-src
	rm -rf $(ECO_SWEEP_FAULT)
	mkdir -p $(ECO_SWEEP_FAULT)/src
	$(ECO_FILES) | tar -c -f - --no-recursion -T - | tar -x -f - -C $(ECO_SWEEP_FAULT)/src
	@for patch_file in $$(LC_ALL=C ls eco/*.patch); do \
	  if [ "$$patch_file" = $(ECO_SWEEP_SKIP) ]; then continue; fi; \
	  echo "patch -p1 < $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SWEEP_FAULT)/src -i $(CURDIR)/$$patch_file > /dev/null \
	    || { echo "fault-eco-sweep-y: $$patch_file does not apply"; exit 1; }; \
	done
	cd $(ECO_SWEEP_FAULT)/src && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module bcc_tb -o bench --Mdir ../obj -j $(ECO_BENCH_JOBS) -Itb \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O1' \
	  tb/models/*.sv $$($(PYTHON) -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])') \
	  > ../build.log 2>&1 || { tail -n 20 ../build.log; echo "fault-eco-sweep-y: the bench did not build"; exit 1; }
	$(call expect_failure,eco_y_start_down,$(call ECO_SWEEP_RUN,y_start_down),MISMATCH run y_start_down .* sample 0 expected)
	@grep -m 1 'MISMATCH run y_start_down' $(FAULTS_OUT)/eco_y_start_down.log
	$(call expect_failure,eco_y_saturate,$(call ECO_SWEEP_RUN,y_saturate),MISMATCH run y_saturate .* sample 0 expected)
	@grep -m 1 'MISMATCH run y_saturate' $(FAULTS_OUT)/eco_y_saturate.log
