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

