source $::env(FLOW_DIR)/backend/load.tcl

set corners {slow fast}
set sdc $::env(MODE_SDC)
set ::clock_tree_built 1
load_design 4_cts.odb $sdc $corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Total overflow from the router's final congestion table
proc route_overflow {text} {
  set found [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
  if {[llength $found] == 0} {
    fail "no congestion table in the global router's output"
  }
  return [lindex $found end]
}

# Layer adjustments
# M2 carries most of the cells' pin access beside its own supply rails, so it
# keeps half its tracks free, and the upper layers keep a fifth for the
# detailed router's detours.
set route_top [lindex $route_layers 1]
set adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
foreach {layer adjustment} $adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= \
      [[[ord::get_db_tech] findLayer $route_top] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Global route
set congestion_report $report_dir/5_1_congestion.rpt
pin_access
# tee splits its command into words without substitution, so it gets a list
tee -variable route_log -quiet [list global_route -congestion_report_file $congestion_report -allow_congestion -verbose]
puts $route_log
set overflow_global [route_overflow $route_log]
estimate_parasitics -global_routing
timing_summary 5_1_global $corners

# Repair on global-route parasitics
# Extracted wires come out slower than these estimates, hence the slew margin.
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
# Both repairs are capped. The setup misses that remain sit in the filter's
# multiply stages and take a change of the RTL.
set repair_iterations [expr {[info exists ::env(REPAIR_ITERATIONS)] ? $::env(REPAIR_ITERATIONS) : 600}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 10}]
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -max_iterations $repair_iterations -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# A full route of the repaired layout gives the guides and the final overflow
tee -variable route_log -quiet [list global_route -congestion_report_file $report_dir/5_1_congestion_final.rpt \
  -allow_congestion -verbose]
puts $route_log
set overflow_repaired [route_overflow $route_log]
estimate_parasitics -global_routing

# The full route gives clock nets new paths, which moved fast-corner hold by
# up to 25 ps and setup by 50, so both are repaired once more on its wires.
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -max_iterations $repair_iterations -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set lines [timing_summary 5_1_repaired $corners]

# Antennas
set antenna_nets [check_antennas -report_file $report_dir/5_1_antennas.rpt]
puts "route: $antenna_nets nets break an antenna rule after global route"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

write_guides $build_dir/5_1_route.guide
set fh [open $report_dir/5_1_overflow.txt w]
puts $fh "global $overflow_global repaired $overflow_repaired"
close $fh
write_stage 5_1_global.odb
