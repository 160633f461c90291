source $::env(FLOW_DIR)/backend/load.tcl

set corners {slow fast}
set sdc $::env(MODE_SDC)
load_design 3_place.odb $sdc $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM gates off the tree
# Each SRAM clock comes from an ICG of its own. The tree builder counts clock
# gates as macro sinks and puts them on a separate tree behind a string of
# delay buffers, which clocked the SRAMs 400 ps after their address registers.
# Both pins of each SRAM gate are opened here and the gate is hung on the
# nearest leaf of the register tree once that is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_clock [$inst findITerm clk]
  set gated_net [$macro_clock getNet]
  set gate [[$gated_net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    fail "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates [list $gate $gate_clock [$gate_clock getNet] $macro_clock $gated_net]
  $macro_clock disconnect
  $gate_clock disconnect
}
puts "cts: [llength $sram_gates] SRAM gates held off the tree"

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Leaf clusters span at most 35 um, since two leaves of the stock 50 um
# drove their flops with 64 ps edges at the typical corner.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 35 -repair_clock_nets

estimate_parasitics -placement
reread_constraints $sdc

# SRAM gates on the tree
# Each gate is fed from the point of the ungated tree that brings its SRAM's
# clock pin to the registers' mean arrival, counting 70 ps for the gate and
# the buffer behind it. The macro's clock pin is about 20 fF, which even the
# largest ICG drives with an 85 ps edge at the slow corner, hence the buffer.
if {[llength $sram_gates] > 0} {
  set points [tree_points]
  set register_mean [mean_clock_arrival clk slow]
  foreach entry $sram_gates {
    lassign $entry gate gate_clock root_net macro_clock gated_net
    lassign [$gate getLocation] x y
    set best [pick_tree_point $points $x $y $register_mean 70.0]
    $gate_clock connect [lindex $best 0]
    $macro_clock connect $gated_net
    lassign [$macro_clock getAvgXY] found x y
    add_clock_buffer $gated_net $macro_clock BUFx12f_ASAP7_75t_$primary_vt clkbuf_[$gate getName] $x $y
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $sram_gates {
    lappend arrivals [pin_arrival [lindex $entry 3]]
  }
  puts [format "cts: registers' mean arrival %.1f ps, SRAM clock pins %.1f to %.1f ps" $register_mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Clock gate drive
# The tree builder leaves a gate's output unbuffered up to its sink cluster
# size, which ICGx1 can't drive with a sharp edge. Each gate over the limit is
# sized up until it meets it or the largest size is used.
set gate_slew_limit [expr {[info exists ::env(GATE_SLEW_PS)] ? $::env(GATE_SLEW_PS) : 80}]
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
for {set pass 0} {$pass < [llength $gate_sizes]} {incr pass} {
  set resized 0
  foreach pin [get_pins -hierarchical */GCLK] {
    if {[get_property $pin slew_max] <= $gate_slew_limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set size [lindex [split [[$inst getMaster] getName] _] 0]
    set next [lindex $gate_sizes [expr {[lsearch $gate_sizes $size] + 1}]]
    if {$next eq "" || [lsearch $gate_sizes $size] < 0} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$primary_vt]
    incr resized
  }
  puts "cts: pass $pass sized up $resized clock gates"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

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
