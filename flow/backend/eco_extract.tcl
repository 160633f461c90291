source $::env(FLOW_DIR)/backend/load.tcl

# Parasitics of the routed level for the ECO
# The ECO reads them from this session's SPEF, since extraction drops the
# router's patches from the block it runs on.

set ::clock_tree_built 1
load_design 5_2_route.odb $::env(MODE_SDC) {slow}
set block [ord::get_db_block]
file mkdir $build_dir/eco

# Clock buffers added by name from escaped instance names carry backslashes,
# which the SPEF reader rejects, so those names are made plain.
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\" $name] >= 0 && [string match clkbuf_* $name]} {
    $object rename [regsub -all {[^A-Za-z0-9_]+} $name _]
  }
}
write_stage 5_3_named.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/routed.spef
