source $::env(FLOW_DIR)/backend/load.tcl

# Top clock tree
# The top's registers sit in a spine 40 um wide and the die's height tall,
# between the partitions. The stock tree builder spread them over 350 ps
# there, so the spine gets a trunk of its own: a buffer at the port, a chain
# to the die's middle and a binary tree along the spine to eight taps, every
# tap the same length of wire and the same buffers from the port. The tree
# builder then makes the local trees below the taps and behind the clock
# gates. Each partition pair has its own chain from the port, and the chains
# are padded so that the partitions' registers meet the top's.

set corners {slow fast}
set sdc $::env(MODE_SDC)
load_design 3_place.odb $sdc $corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master BUFx12f_ASAP7_75t_$primary_vt
set delay_master BUFx12_ASAP7_75t_$primary_vt

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# A buffer at (x, y) um, fed from a net, driving a new net
proc trunk_buffer {name input_net x y {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# A chain of buffers from a net to (x, y), one every step um along y
proc trunk_chain {name input_net x y_from y_to step} {
  set count [expr {max(1, int(ceil(abs($y_to - $y_from) / $step)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set y [expr {$y_from + ($y_to - $y_from) * $index / double($count)}]
    set net [trunk_buffer ${name}_$index $net $x $y]
  }
  return $net
}

# Delay buffers put in series between a net and all its loads
set pad_count 0
proc pad_net {net count} {
  global pad_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  foreach load $loads {
    $load disconnect
  }
  set end $net
  for {set index 0} {$index < $count} {incr index} {
    set end [trunk_buffer clkpad_[incr pad_count] $end [expr {$x / double($::dbu)}] \
      [expr {$y / double($::dbu)}] $::delay_master]
  }
  foreach load $loads {
    $load connect $end
  }
}

# Partition clock pins and the top's sinks off the port's net
set port [$block findBTerm clk]
set port_net [$port getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcc_channel"} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} {
    fail "clk drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no clock pin"
  }
  lappend sinks $iterm
  $iterm disconnect
}
puts "cts: [llength $sinks] sinks and [llength $partition_pins] partitions on the port's net"

# Spine
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set west_edge 0
set east_edge 1e9
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set port_y [expr {[$core yMin] / double($dbu) + 1.0}]
set port_x [expr {[[$port getBBox] xMin] / double($dbu)}]

# Port buffer and chain to the die's middle
set source_net [trunk_buffer clkbuf_port $port_net $port_x $port_y BUFx16f_ASAP7_75t_$primary_vt]
set middle_y [expr {$die_height / 2.0}]
set chain_step 60.0
set middle_net [trunk_chain clkbuf_spine $source_net $spine_x $port_y [expr {$middle_y - $chain_step}] $chain_step]
set root_net [trunk_buffer clkbuf_root $middle_net $spine_x $middle_y]

# Binary tree to the taps
# A branch longer than the chain's step gets repeaters on the way, since the
# root drove its two 117 um branches with 132 ps edges at the slow corner.
set levels 3
set nodes [list [list $root_net $middle_y]]
for {set level 1} {$level <= $levels} {incr level} {
  set offset [expr {$die_height / pow(2, $level + 1)}]
  set hops [expr {max(1, int(ceil($offset / $chain_step)))}]
  set next {}
  foreach node $nodes {
    lassign $node net y
    foreach side {-1 1} {
      set child_y [expr {$y + $side * $offset}]
      set branch $net
      for {set hop 1} {$hop < $hops} {incr hop} {
        set branch [trunk_buffer clkbuf_tree_${level}_[llength $next]_hop$hop $branch $spine_x \
          [expr {$y + $side * $offset * $hop / $hops}]]
      }
      set child [trunk_buffer clkbuf_tree_${level}_[llength $next] $branch $spine_x $child_y]
      lappend next [list $child $child_y]
    }
  }
  set nodes $next
}
set tap_pitch [expr {$die_height / [llength $nodes]}]
set tap_nets {}
foreach node [lsort -real -index 1 $nodes] {
  lappend tap_nets [lindex $node 0]
}

# Sinks to the tap of their band
set tap_loads [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set tap [expr {min([llength $tap_nets] - 1, max(0, int($y / double($dbu) / $tap_pitch)))}]
  $iterm connect [lindex $tap_nets $tap]
  dict incr tap_loads $tap
}
puts "cts: sinks a tap, south to north: [lmap tap [lsort -integer [dict keys $tap_loads]] {dict get $tap_loads $tap}]"

# Partition chains, one a pair, each pin with a buffer beside it
set pairs [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend pairs [expr {round($y / double($dbu))}] $iterm
}
set pair_nets [dict create]
set pair_index 0
foreach pair_y [lsort -integer [dict keys $pairs]] {
  set pair_net [trunk_chain clkbuf_pair${pair_index} $source_net $spine_x $port_y $pair_y $chain_step]
  foreach iterm [dict get $pairs $pair_y] {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$x / double($dbu)}]
    set buffer_x [expr {$pin_x < $spine_x ? $pin_x + 2.0 : $pin_x - 4.0}]
    set name clkbuf_[[$iterm getInst] getName]
    set net [trunk_buffer $name $pair_net $buffer_x [expr {$y / double($dbu)}]]
    $iterm connect $net
  }
  dict set pair_nets $pair_index [list $pair_net [dict get $pairs $pair_y]]
  incr pair_index
}
detailed_placement
estimate_parasitics -placement

# Local trees below the taps and behind the gates
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set tree_nets [concat [lmap net $tap_nets {$net getName}] $gated_nets]
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
reread_constraints $sdc

# Clock gate drive
# As in the partition, a gate with too soft an edge is sized up.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
for {set pass 0} {$pass < [llength $gate_sizes]} {incr pass} {
  set resized 0
  foreach pin [get_pins -hierarchical */GCLK] {
    if {[get_property $pin slew_max] <= 80} {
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

# Tap balance
# Each tap's local tree is only as deep as its band's sinks need, so the
# bands arrived apart, the north band's port registers up to 86 ps before the
# mean (run t4). A band whose registers arrive early by more than half a pad
# gets pads ahead of its local tree, up to the mean of all registers. Both
# means are of the late arrival at the slow corner.
proc band_arrivals {tap_pitch tap_count} {
  set sums [dict create]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set band [expr {min($tap_count - 1, max(0, int($y / double($::dbu) / $tap_pitch)))}]
    dict incr counts $band
    if {![dict exists $sums $band]} {
      dict set sums $band 0.0
    }
    dict set sums $band [expr {[dict get $sums $band] + [pin_arrival $clock_pin]}]
  }
  set means [dict create]
  set total 0.0
  set registers 0
  dict for {band count} $counts {
    dict set means $band [expr {[dict get $sums $band] / $count}]
    set total [expr {$total + [dict get $sums $band]}]
    incr registers $count
  }
  return [list [expr {$total / $registers}] $means]
}

set tap_pad_delay 30.0
set tap_report [open $report_dir/4_1_tap_balance.txt w]
for {set round 0} {$round < 3} {incr round} {
  lassign [band_arrivals $tap_pitch [llength $tap_nets]] overall means
  set line [format "round %d: mean %.1f ps, bands south to north %s ps" $round $overall \
    [join [lmap band [lsort -integer [dict keys $means]] {format %.1f [dict get $means $band]}] " / "]]
  puts "cts: $line"
  puts $tap_report $line
  set padded 0
  dict for {band mean} $means {
    set count [expr {int(round(($overall - $mean) / $tap_pad_delay))}]
    if {$count > 0 && $round < 2} {
      pad_net [lindex $tap_nets $band] $count
      incr padded $count
    }
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
close $tap_report

# Early registers
# Below the taps, a register on a short or ungated branch came up to 103 ps
# before the mean at the slow corner (run x1), against 50 ps allowed at a port
# register. Each register more than 30 ps early gets a chain of buffers ahead
# of its clock pin, about 30 ps each, up to 15 ps before the mean.
proc register_arrivals {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lappend found [list $clock_pin [pin_arrival $clock_pin]]
  }
  return $found
}

set early_limit 30.0
set early_target 15.0
set early_step 30.0
set early_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [register_arrivals]
  set times [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # A chain of buffers ahead of each early pin
  # One pin at a time, since the timer kept the old net of pins that one
  # insert_buffer had moved together.
  set early 0
  foreach entry $arrivals {
    lassign $entry clock_pin arrival
    if {$arrival >= $mean - $early_limit} {
      continue
    }
    incr early
    set count [expr {max(1, int(round(($mean - $early_target - $arrival) / $early_step)))}]
    set pin_name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    for {set index 0} {$index < $count} {incr index} {
      incr early_buffers
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -buffer_name clkdelay_$early_buffers -net_name clkdelay_net_$early_buffers
    }
  }
  set earliest [lindex [lsort -real -index 1 $arrivals] 0]
  set line [format "round %d: register mean %.1f ps, earliest %.1f ps (%s), %d registers early" \
    $round $mean [lindex $earliest 1] [[[lindex $earliest 0] getInst] getName] $early]
  puts "cts: $line"
  if {$early == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $early_buffers delay buffers ahead of early registers"

# Alignment of the partitions with the top
# Pads go ahead of the earlier side: the south pair's chain against the north
# pair's, then the top's root against the partitions' registers. Each round
# takes the delay of one pad from what the last one gave.
source $::env(FLOW_DIR)/backend/partition_clock.tcl
set insertion [liberty_insertion $::env(EXTRA_LIBS_SLOW)]
proc pin_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set pad_delay 30.0
set report [open $report_dir/4_1_partition_clock.txt w]
for {set round 0} {$round < 3} {incr round} {
  set arrivals {}
  dict for {index entry} $pair_nets {
    lappend arrivals [pin_mean [lindex $entry 1]]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set partition_registers [expr {$latest + $insertion}]
  set top_mean [mean_clock_arrival clk slow]
  set line [format "round %d: top mean %.1f ps, partition pins %s ps, partition registers %.1f ps" $round \
    $top_mean [join [lmap arrival $arrivals {format %.1f $arrival}] " / "] $partition_registers]
  puts "cts: $line"
  puts $report $line
  set padded 0
  dict for {index entry} $pair_nets {
    set count [expr {int(floor(($latest - [lindex $arrivals $index]) / $pad_delay))}]
    if {$count > 0} {
      pad_net [lindex $entry 0] $count
      incr padded $count
    }
  }
  set count [expr {int(floor(($partition_registers - $top_mean) / $pad_delay))}]
  if {$count > 0} {
    pad_net $middle_net $count
    incr padded $count
  } elseif {$count < 0} {
    dict for {index entry} $pair_nets {
      pad_net [lindex $entry 0] [expr {-$count}]
    }
    incr padded [expr {-$count}]
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set line [format "final: top mean %.1f ps, partition registers %.1f ps (view insertion %.1f ps)" \
  [mean_clock_arrival clk slow] [expr {[pin_mean $partition_pins] + $insertion}] $insertion]
puts "cts: $line"
puts $report $line
foreach iterm $partition_pins {
  puts $report [format "%s clock pin %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
close $report

report_clock_latency -clocks [all_clocks] > $report_dir/4_1_tree.latency.rpt
timing_summary 4_1_tree $corners

# Timing repair at both corners
# Case analysis doesn't reach through the buffers and gates edited above
# until the constraints are read again.
reread_constraints $sdc
# The wider margin of the later stages ran the hold repair here out of
# buffers (RSZ-0060), so the tree keeps 10 ps.
set hold_margin 10
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 600 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Crossing hold
# A path from an input port or a partition's output pin straight into a top
# register lost 34 ps of fast-corner hold between global and detailed
# routing (run t4), more than the later stages' 25 ps margin, because the
# partition chains, the taps and the port budgets move apart once routed.
# Each such register gets RVT buffers ahead of its D pin, about 10 ps each at
# the fast corner, until it has 45 ps.
set crossing_margin 45.0
set crossing_buffers 0
set crossing_registers 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $crossing_margin -sort_by_slack] {
  set start [get_property [get_property $path_end startpoint] full_name]
  set start_cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
  if {$start_cell ne "" && ![string match u_ch* [get_full_name $start_cell]]} {
    continue
  }
  set end_pin [get_property $path_end endpoint]
  if {[get_property $end_pin direction] ne "input" || [get_cells -quiet -of_objects $end_pin] eq ""} {
    continue
  }
  set count [expr {min(4, int(ceil(($crossing_margin - [get_property $path_end slack]) / 10.0)))}]
  set end_name [get_full_name $end_pin]
  set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
  lassign [$end_inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr crossing_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $end_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name crossing_hold_$crossing_buffers -net_name crossing_hold_net_$crossing_buffers
  }
  incr crossing_registers
}
puts "cts: $crossing_buffers crossing buffers ahead of $crossing_registers registers"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary 4_1_cts $corners
write_timing_reports 4_1_cts $corners
write_stage 4_1_cts.odb
