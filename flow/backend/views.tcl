source $::env(FLOW_DIR)/backend/load.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

set ::clock_tree_built 1
load_corners [list $corner]
read_db $build_dir/final.odb
setup_rc

# write_timing_model counts the port's driving cell into every arc, clock
# included, so the views are written from the SDC without its drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(MODE_SDC)
read_spef $build_dir/parasitics/$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

timing_summary views_$corner [list $corner]
write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $view_dir/$::env(LEVEL)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL)_bloated.lef
}
