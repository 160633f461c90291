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
set cts_extra [expr {[info exists ::env(CTS_EXTRA)] ? $::env(CTS_EXTRA) : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 35 -repair_clock_nets {*}$cts_extra

estimate_parasitics -placement
reread_constraints $sdc

# Branch balance
# The builder balances each clock gate's branch by its own delay model. In
# run r3 it put 61 delay buffers on branches that came out late, and none on
# the two-level gated branches, which came out early, so that the branch
# means spread from 456 to 581 ps at the slow corner. Each branch is moved to
# the registers' mean here, by what its registers' arrival shows: a late
# branch loses delay buffers from the end of its chain, and an early one gets
# buffers behind its gate (or ahead of its leaf buffer without a gate), where
# they stop with the gate. A branch starts at a first-level clock gate, or
# at a leaf buffer of registers without a gate. The builder's chains stay
# at least one buffer long, since their first buffer keeps the branch's load
# off the trunk.
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Topmost gate of a sink, else its leaf buffer, and the delay buffers above it
proc branch_of {sink} {
  set gate ""
  set leaf ""
  set delays {}
  set pin $sink
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      set delays {}
    } elseif {$leaf eq ""} {
      set leaf $inst
    }
    if {[string match delaybuf_* [$inst getName]]} {
      lappend delays $inst
    }
    set pin [clock_input $inst]
  }
  if {$gate ne ""} {
    return [list $gate $delays]
  }
  return [list $leaf $delays]
}

proc branches {} {
  set arrivals [dict create]
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set sink [$inst findITerm CLK]
    if {$sink eq "NULL" || [$sink getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [branch_of $sink] root delays
    dict lappend arrivals $root [pin_arrival $sink]
    dict set chains $root $delays
  }
  set result {}
  dict for {root values} $arrivals {
    set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend result [list $root $mean [llength $values] [dict get $chains $root]]
  }
  return $result
}

proc register_mean {branches} {
  set sum 0.0
  set count 0
  foreach entry $branches {
    lassign $entry root mean registers
    set sum [expr {$sum + $mean * $registers}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}

# A buffer out of a chain, its loads onto its input
proc remove_chain_buffer {inst} {
  set source [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers behind a gate, between its output and all of its loads
proc delay_behind_gate {gate master name} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain_step 28.0
set pad_step 30.0
set pad_cell BUFx4_ASAP7_75t_R
set branch_list [branches]
set target [register_mean $branch_list]
set spread [lmap entry $branch_list {lindex $entry 1}]
puts [format "cts: %d branches, means %.1f to %.1f ps, registers' mean %.1f ps" [llength $branch_list] \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]

# Late branches, fewer delay buffers
# The builder's delay buffers form a tree of their own. A buffer comes out
# while every branch below it is late by more than most of its delay, and
# only where a delay buffer drives it, so that a branch's load stays off the
# trunk.
set shifts [dict create]
set removed 0
while {1} {
  set best ""
  set best_allowance [expr {0.7 * $chain_step}]
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set allowance 1e9
    foreach entry $branch_list {
      lassign $entry root mean registers delays
      if {[lsearch -exact $delays $inst] < 0} {
        continue
      }
      set shift [expr {[dict exists $shifts $root] ? [dict get $shifts $root] : 0.0}]
      set allowance [expr {min($allowance, $mean - $target - $shift)}]
    }
    if {$allowance < 1e9 && $allowance > $best_allowance} {
      set best $inst
      set best_allowance $allowance
    }
  }
  if {$best eq ""} {
    break
  }
  set updated {}
  foreach entry $branch_list {
    lassign $entry root mean registers delays
    set index [lsearch -exact $delays $best]
    if {$index >= 0} {
      set shift [expr {[dict exists $shifts $root] ? [dict get $shifts $root] : 0.0}]
      dict set shifts $root [expr {$shift + $chain_step}]
      set delays [lreplace $delays $index $index]
    }
    lappend updated [list $root $mean $registers $delays]
  }
  set branch_list $updated
  remove_chain_buffer $best
  incr removed
}
estimate_parasitics -placement
puts "cts: $removed delay buffers taken out of late branches"

# Early branches, buffers behind the gate
set padded 0
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach entry [branches] {
    lassign $entry root mean
    set count [expr {int(($target - $mean) / $pad_step + 0.5)}]
    for {set stage 0} {$stage < $count} {incr stage} {
      if {[string match ICG* [[$root getMaster] getName]]} {
        delay_behind_gate $root $pad_cell balance_$padded
      } else {
        lassign [$root getLocation] x y
        add_clock_buffer [[$root findITerm A] getNet] [$root findITerm A] $pad_cell balance_$padded $x $y
      }
      incr padded
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set branch_list [branches]
set spread [lmap entry $branch_list {lindex $entry 1}]
puts [format "cts: %d buffers behind early branches, means now %.1f to %.1f ps, registers' mean %.1f ps" $padded \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [register_mean $branch_list]]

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
