# Release 1.4 top: the top's own flow run again, on the patched sources and
# the ECO partition's views
#
# The sweep generator changed, so the top is synthesized, placed and routed
# afresh into build/bcc_top_eco. The stages are the released ones, run in a
# second make with the top's folder, sources and partition pointed at the
# ECO's. The partition is brought up to date here first, so the inner make
# finds it built.

ECO_TOP_BUILD := build/$(TOP)_eco
ECO_TOP_FILES = $(addprefix $(ECO_SRC)/,$(TOP_FILES))
ECO_TOP_VARS = TOP_BUILD=$(ECO_TOP_BUILD) TOP_FILES="$(ECO_TOP_FILES)" TOP_VIEWS=$(ECO_VIEW_DIR) \
  TOP_CHANNEL_BUILD=$(ECO_CHANNEL_BUILD)

.PHONY: eco-top eco-top-place eco-top-flat-gds eco-top-picture

eco-top-place: $(ECO_VIEW_LEF) eco-src
	$(MAKE) --no-print-directory top-place $(ECO_TOP_VARS)

eco-top: $(ECO_VIEW_LEF) eco-src
	$(MAKE) --no-print-directory top-final power-sources $(ECO_TOP_VARS)

eco-top-flat-gds: eco-top
	$(MAKE) --no-print-directory flat-gds $(ECO_TOP_VARS)

eco-top-picture: eco-top
	$(MAKE) --no-print-directory top-picture $(ECO_TOP_VARS)
