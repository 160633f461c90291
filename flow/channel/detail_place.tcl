source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_thread_count $flow_threads
load_stage 3_2_stitch.odb slow
setup_rc
setup_routing_layers
set_dont_use $dont_use_cells
set reports $::env(BUILD_DIR)/reports

# Constraints, now with the chains in place
read_constraints $::env(SDC_FILE)
check_constrained $reports/check_setup.txt
check_macros
check_supply_pins

# Input buffers, so that each port meets one buffer and no logic
# They are RVT, since an input's hold at the fast corner has only the pin's
# wire and this buffer ahead of its register.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Electrical repair, then setup repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -max_passes 4

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.txt} message]} {
  fail "check_placement: $message"
}

global_connect
check_supply_pins

# Timing at the slow corner
estimate_parasitics -placement
tee -file $reports/place_timing.txt "report_worst_slack -max -digits 1"
tee -file $reports/place_timing.txt -append "report_tns -digits 1"
tee -file $reports/place_timing.txt -append "report_checks -path_delay max -group_path_count 20 -format end"
tee -file $reports/place_timing.txt -append "report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1"
tee -file $reports/place_timing.txt -append "report_design_area"

# Vt mix
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
set fh [open $reports/place_vt.txt w]
puts $fh [format "cells %d, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] $slvt_pct]
close $fh
if {$slvt_pct > 28.0} {
  fail "SLVT share [format %.1f $slvt_pct]% is over 28%"
}

write_def $::env(BUILD_DIR)/3_place.def
write_stage 3_place.odb
