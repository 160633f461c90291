source $::env(FLOW_DIR)/backend/load.tcl

set corners {slow fast}
set sdc $::env(MODE_SDC)
load_design 3_place.odb $sdc $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Clock tree and scan_en tree
source $::env(FLOW_DIR)/backend/clock_tree.tcl
reread_constraints $sdc

report_clock_latency -clocks [all_clocks] > $report_dir/4_1_tree.latency.rpt
timing_summary 4_1_tree $corners

# Timing repair at both corners
# Case analysis doesn't reach through the buffers and gates edited above, nor
# through the scan_en input buffer once the setup repair has edited its net,
# until the constraints are read again. Unread, it left scan_en timed and the
# hold repair chased its false misses, so they are read before each repair.
reread_constraints $sdc
# The setup repair is capped, since the misses that remain after the cap
# sit in the filter's multiply stages and take a change of the RTL.
set setup_iterations [expr {[info exists ::env(SETUP_REPAIR_ITERATIONS)] ? $::env(SETUP_REPAIR_ITERATIONS) : 600}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 10}]
repair_design
repair_timing -setup -repair_tns 100 -max_iterations $setup_iterations -verbose
reread_constraints $sdc
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary 4_1_cts $corners
write_timing_reports 4_1_cts $corners
write_stage 4_1_cts.odb
