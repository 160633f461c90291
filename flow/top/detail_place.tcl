# Repair, detailed placement and placed timing of bcc_top

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/3_2_stitch.odb
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(TOP_FLOW_DIR)/scan_tree.tcl

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

# Test trees open to later sizing and swaps
unset_dont_touch [get_nets $scan_tree_nets]
unset_dont_touch [get_cells $scan_tree_cells]

# Timing at the slow corner
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
check_setup -verbose -unconstrained_endpoints
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.txt

set summary [open $reports/place_summary.txt w]
puts $summary "flow constraints, scan_en and test_mode free"
puts $summary "  worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "  total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
foreach port {scan_en test_mode} {
  set pins [get_pins -of_objects [get_nets [lsearch -all -inline $scan_tree_nets ${port}*]] -filter "direction == input"]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  puts $summary "  $port tree, worst slew [format %.1f $worst] ps at [llength $pins] pins"
}

# Functional mode, as sign-off holds the test controls
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 20 > $reports/place_setup_func.txt
report_checks -path_delay max -to [get_cells u_ch*] -group_path_count 10 \
  > $reports/place_into_partitions.txt
report_checks -path_delay max -from [get_cells u_ch*] -group_path_count 10 \
  > $reports/place_out_of_partitions.txt

# Top side of the partition port budgets
# The partition's constraints give the top 650 ps of every boundary path:
# from its registers to a partition pin, and from a partition pin to its
# registers' setup. Scan ports are left out, since they are timed in shift.
proc arrival_at {path {pattern *}} {
  set arrival 0
  foreach point [get_property $path points] {
    if {[string match $pattern [get_full_name [get_property $point pin]]]} {
      set arrival [get_property $point arrival]
    }
  }
  return $arrival
}
set partition_inputs [get_pins -of_objects [get_cells u_ch*] -filter "direction == input"]
set top_into 0
foreach path [find_timing_paths -to $partition_inputs -path_delay max -group_path_count 2000] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match */scan_* $endpoint]} {
    set top_into [expr {max($top_into, [arrival_at $path])}]
  }
}
set top_out 0
foreach path [find_timing_paths -from [get_cells u_ch*] -path_delay max -group_path_count 2000] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[string match scan_out* $endpoint]} {
    continue
  }
  set top_side [expr {[arrival_at $path] - [arrival_at $path u_ch*/*]}]
  set top_out [expr {max($top_out, $top_side)}]
}

puts $summary "functional mode"
puts $summary "  worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "  total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
puts $summary "  top side into partitions [format %.1f $top_into] ps of 650"
puts $summary "  top side out of partitions [format %.1f $top_out] ps of 650, before setup"
close $summary
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/3_place.odb

# Layout picture
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_RUNS)/bcc_top_place.png
