source $::env(FLOW_DIR)/backend/load.tcl

# Top clock tree
# The top's registers sit in a spine 40 um wide and the die's height tall,
# between the partitions. The stock tree builder spread them over 350 ps
# there, so the spine gets a trunk of its own: a buffer at the port, a chain
# to the die's middle and a binary tree along the spine to eight taps, every
# tap the same length of wire and the same buffers from the port. The tree
# builder then makes the local trees below the taps and behind the clock
# gates. A second root beside the first feeds a chain to each partition
# pair, and pads ahead of one root or the other bring the partitions'
# registers to meet the top's.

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

# Delay buffers put in series between a net and its loads, all of them unless
# named, placed at the loads' centre; returns the net at the chain's end
set pad_count 0
proc pad_net {net count {loads {}}} {
  global pad_count
  if {$loads eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / double($::dbu)}]
    set y [expr {$y + $load_y / double($::dbu)}]
    $load disconnect
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set end $net
  for {set index 0} {$index < $count} {incr index} {
    set end [trunk_buffer clkpad_[incr pad_count] $end $x $y $::delay_master]
  }
  foreach load $loads {
    $load connect $end
  }
  return $end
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

# Divider gate off the early trunk
# The registers behind the AXI gate came 76 to 95 ps after the clk registers
# (runs t7 and t10), since the gate hung on a tap like any other sink. It
# takes its clock from a chain of its own that starts beside the spine's
# last buffer instead, earlier than a tap by more than its own and its
# subtree's delay, and its branch is padded to the clk registers once the
# partitions are aligned. Right behind the port buffer it was too early for
# axi_clken, whose 400 ps count from the registers' mean arrival: the gate's
# enable then missed by 126 ps (trial t11a). One buffer driving the whole
# way from the spine's middle gave the gate a 154 ps edge (trial t11f).
set axi_gate ""
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match *u_axi_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set axi_gate $inst
  }
}
if {$axi_gate eq ""} {
  fail "no AXI clock gate on the port's net"
}
set axi_clock [$axi_gate findITerm CLK]
$axi_clock disconnect
lassign [$axi_gate getLocation] gate_x gate_y
set gate_x [expr {$gate_x / double($dbu)}]
set gate_y [expr {$gate_y / double($dbu)}]
set axi_source_net [trunk_chain clkbuf_axi $middle_net $spine_x [expr {$middle_y - $chain_step}] $gate_y $chain_step]
set axi_source_net [trunk_buffer clkbuf_axi_gate $axi_source_net $gate_x $gate_y]
$axi_clock connect $axi_source_net
set axi_net [[$axi_gate findITerm GCLK] getNet]

# Partition chains, one a pair, each pin with a buffer beside it
# The chains start at a root of their own in the die's middle, so that the
# south and the north pair get the same buffers and the same length of wire.
# From the port, the south pair's chain was shorter by four buffers and
# 230 um, and came 50 ps early once routed against 20 ps estimated (run t6).
set partition_root_net [trunk_buffer clkbuf_partition_root $middle_net $spine_x $middle_y]
set pairs [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend pairs [expr {round($y / double($dbu))}] $iterm
}
set pair_nets [dict create]
set pair_index 0
foreach pair_y [lsort -integer [dict keys $pairs]] {
  set pair_net [trunk_chain clkbuf_pair${pair_index} $partition_root_net $spine_x $middle_y $pair_y $chain_step]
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

# Branch balance
# The local trees and the gates below the taps left the top's registers over
# 300 ps apart, in branches that are each within a few ps (run t6). Each
# branch is padded as a whole up to the latest register of its clock domain,
# from the root down: a branch whose registers lie within 20 ps of each other
# gets pads at its root, and a wider one only the pads that its latest
# register can take before its branches below are balanced in turn. The
# registers behind the AXI gate run on their own clock in the functional mode
# and are balanced among themselves. A pad ahead of a register group is
# slower than the 30 ps counted, so the first round rounds down and the second
# tops up to the nearest pad.
proc branch_loads {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* [$master getName]]} {
      lappend children [[$inst findITerm Y] getNet] $inst
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      lappend children [[$inst findITerm GCLK] getNet] $inst
    } elseif {[$master isSequential] && $pin eq "CLK"} {
      lappend registers $iterm
    }
  }
  return [list $children $registers]
}

# The AXI gate starts a domain of its own
proc domain_below {inst domain} {
  if {[string match *u_axi_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    return axi
  }
  return $domain
}

proc branch_registers {net domain} {
  lassign [branch_loads $net] children registers
  set found [lmap iterm $registers {list $iterm $domain}]
  foreach {child inst} $children {
    if {$child ne "NULL"} {
      lappend found {*}[branch_registers $child [domain_below $inst $domain]]
    }
  }
  return $found
}

# Pads a register group can take: to the nearest for a tight group, else as
# many as its latest register allows
proc branch_pads {entries shift} {
  global branch_spread pad_delay branch_fill
  set slacks [lmap entry $entries {
    lassign $entry iterm domain
    expr {[dict get $::branch_targets $domain] - [dict get $::branch_arrivals $iterm] - $shift}
  }]
  if {[llength $slacks] == 0} {
    return [list 0 1]
  }
  set low [tcl::mathfunc::min {*}$slacks]
  if {[tcl::mathfunc::max {*}$slacks] - $low <= $branch_spread} {
    set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
    return [list [expr {max(0, int(floor($mean / $pad_delay + $branch_fill)))}] 1]
  }
  return [list [expr {max(0, int(floor($low / $pad_delay)))}] 0]
}

proc balance_branch {net domain shift} {
  lassign [branch_pads [branch_registers $net $domain] $shift] count tight
  lassign [branch_loads $net] children registers
  set end $net
  if {$count > 0} {
    set end [pad_net $net $count]
  }
  if {$tight} {
    return $count
  }
  set shift [expr {$shift + $count * $::pad_delay}]
  set added $count
  foreach {child inst} $children {
    if {$child ne "NULL"} {
      incr added [balance_branch $child [domain_below $inst $domain] $shift]
    }
  }

  # Registers on the net itself, as one group
  lassign [branch_pads [lmap iterm $registers {list $iterm $domain}] $shift] count tight
  if {$count > 0} {
    pad_net $end $count $registers
    incr added $count
  }
  return $added
}

set pad_delay 30.0
set branch_spread 20.0
set branch_report [open $report_dir/4_1_branch_balance.txt w]
for {set round 0} {$round < 3} {incr round} {
  set branch_arrivals [dict create]
  set domains [dict create]
  foreach entry [concat [branch_registers $root_net clk] [branch_registers $axi_net axi]] {
    lassign $entry iterm domain
    set arrival [pin_arrival $iterm]
    dict set branch_arrivals $iterm $arrival
    dict lappend domains $domain $arrival
  }
  if {$round == 0} {
    set branch_targets [dict map {domain arrivals} $domains {tcl::mathfunc::max {*}$arrivals}]
  }
  set line "round $round:"
  dict for {domain arrivals} $domains {
    append line [format " %s %d registers %.1f to %.1f ps (target %.1f ps)," $domain [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [dict get $branch_targets $domain]]
  }
  set padded 0
  if {$round < 2} {
    set branch_fill [expr {$round == 0 ? 0.0 : 0.5}]
    set padded [balance_branch $root_net clk 0.0]
    incr padded [balance_branch $axi_net axi 0.0]
  }
  append line " $padded pads"
  puts "cts: $line"
  puts $branch_report $line
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
close $branch_report
puts "cts: $pad_count pads in the branches"

# Alignment of the partitions with the top
# A partition counts as its clock pin plus the view's insertion, its earliest
# register on the early side and its latest on the late side, as the clock
# tree check reads it. The view's two ends lie 160 ps apart (run r3), so
# matching means left the top's registers late against the partitions' early
# side. The shift of the partitions against the top that gives the smallest
# skew at the slow corner is met to the nearest pad ahead of the partitions'
# root or of the top's, and the rest by buffer sizes.
source $::env(FLOW_DIR)/backend/partition_clock.tcl
lassign [liberty_clock_tree $::env(EXTRA_LIBS_SLOW)] view_early view_late

# Early and late arrival at the slow corner
proc slow_arrivals {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set value ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "slow" || ![string match "*(clock prop)*" [$path tag]]} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$value eq "" || ($side eq "min" ? $arrival < $value : $arrival > $value)} {
        set value $arrival
      }
    }
    $paths finish
    if {$value eq ""} {
      fail "no slow-corner clock arrival at [get_full_name $pin]"
    }
    lappend found $value
  }
  return $found
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Skew against the partitions, and the partitions' shift that minimizes it
proc partition_skew {} {
  global root_net partition_pins view_early view_late
  set top_early {}
  set top_late {}
  foreach entry [branch_registers $root_net clk] {
    lassign $entry iterm domain
    if {$domain eq "clk"} {
      lassign [slow_arrivals $iterm] early late
      lappend top_early $early
      lappend top_late $late
    }
  }
  set pin_early {}
  set pin_late {}
  foreach iterm $partition_pins {
    lassign [slow_arrivals $iterm] early late
    lappend pin_early $early
    lappend pin_late $late
  }
  set ratio [expr {[tcl::mathop::+ {*}$pin_early] / [tcl::mathop::+ {*}$pin_late]}]
  set early_span [list [tcl::mathfunc::min {*}$top_early] [tcl::mathfunc::max {*}$top_early]]
  set late_span [list [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late]]
  set partition_early [list [expr {[tcl::mathfunc::min {*}$pin_early] + $view_early}] \
    [expr {[tcl::mathfunc::max {*}$pin_early] + $view_early}]]
  set partition_late [list [expr {[tcl::mathfunc::min {*}$pin_late] + $view_late}] \
    [expr {[tcl::mathfunc::max {*}$pin_late] + $view_late}]]
  set best_shift 0.0
  set best_skew 1e9
  for {set shift -300} {$shift <= 300} {incr shift} {
    set skew [expr {max([spread [concat $late_span [lmap value $partition_late {expr {$value + $shift}}]]], \
      [spread [concat $early_span [lmap value $partition_early {expr {$value + $ratio * $shift}}]]])}]
    if {$skew < $best_skew - 0.01 || ($skew < $best_skew + 0.01 && abs($shift) < abs($best_shift))} {
      set best_skew $skew
      set best_shift $shift
    }
  }
  set skew [expr {max([spread [concat $late_span $partition_late]], [spread [concat $early_span $partition_early]])}]
  return [list $skew $best_shift $best_skew [lindex $early_span 0] [lindex $late_span 1] \
    [lindex $partition_early 0] [lindex $partition_late 1] $pin_late]
}

set report [open $report_dir/4_1_partition_clock.txt w]
proc report_skew {label figures} {
  lassign $figures skew shift best top_early top_late partition_early partition_late
  set line [format "%s: top registers %.1f to %.1f ps, partition registers %.1f to %.1f ps, skew %.1f ps\
    (%.1f ps with the partitions %+.0f ps)" $label $top_early $top_late $partition_early $partition_late \
    $skew $best $shift]
  puts "cts: $line"
  puts $::report $line
}

# Whole pads, the pairs' chains first
set figures [partition_skew]
for {set round 0} {$round < 4} {incr round} {
  report_skew "round $round" $figures
  set pair_late [dict map {index entry} $pair_nets {
    tcl::mathfunc::max {*}[lmap iterm [lindex $entry 1] {pin_arrival $iterm}]
  }]
  set latest [tcl::mathfunc::max {*}[dict values $pair_late]]
  set padded 0
  dict for {index entry} $pair_nets {
    set count [expr {int(round(($latest - [dict get $pair_late $index]) / $pad_delay))}]
    if {$count > 0} {
      pad_net [lindex $entry 0] $count
      incr padded $count
    }
  }
  if {$padded == 0} {
    set count [expr {int(round([lindex $figures 1] / $pad_delay))}]
    set root_pin [[$block findInst [expr {$count > 0 ? "clkbuf_partition_root" : "clkbuf_root"}]] findITerm A]
    if {$count != 0} {
      pad_net [$root_pin getNet] [expr {abs($count)}] [list $root_pin]
    }
    set padded [expr {abs($count)}]
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set figures [partition_skew]
}

# Buffer sizes for the rest of the shift
# What is left of the shift goes to the size of the later side's root and of
# the pads ahead of it, and then each pin early against the latest gets the
# size of buffer that brings it nearest.
proc size_for_arrival {buffer iterm target sizes} {
  set best [lindex [split [[$buffer getMaster] getName] _] 0]
  set best_error [expr {abs([pin_arrival $iterm] - $target)}]
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$::primary_vt]
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $iterm] - $target)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_$::primary_vt]
  estimate_parasitics -placement
  puts $::report [format "%s %s, %.1f ps off" [$buffer getName] $best $best_error]
  return $best_error
}

set shift [lindex $figures 1]
if {abs($shift) >= 3.0} {
  # The arrival is taken two buffers down, since a smaller root's edge also
  # slows the buffers it drives.
  set buffer [$block findInst [expr {$shift > 0 ? "clkbuf_partition_root" : "clkbuf_root"}]]
  set probe [$buffer findITerm A]
  for {set stage 0} {$stage < 2} {incr stage} {
    set output [[$probe getInst] findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set probe $iterm
        break
      }
    }
  }
  set target [expr {[pin_arrival $probe] + abs($shift)}]
  while {[string match BUF* [[$buffer getMaster] getName]]} {
    if {[size_for_arrival $buffer $probe $target {BUFx12f BUFx12 BUFx8 BUFx6f BUFx4f}] < 3.0} {
      break
    }
    set buffer [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match clkpad_* [[$buffer getInst] getName]]} {
      break
    }
    set buffer [$buffer getInst]
  }
}
set pin_late [lmap iterm $partition_pins {pin_arrival $iterm}]
set pin_target [tcl::mathfunc::max {*}$pin_late]
foreach iterm $partition_pins arrival $pin_late {
  if {$pin_target - $arrival >= 3.0} {
    size_for_arrival [[[$iterm getNet] getFirstOutput] getInst] $iterm $pin_target \
      {BUFx12 BUFx8 BUFx6f BUFx5 BUFx4f}
  }
}
detailed_placement
estimate_parasitics -placement
report_skew final [partition_skew]
puts $report [format "view insertion %.1f to %.1f ps" $view_early $view_late]
foreach iterm $partition_pins {
  puts $report [format "%s clock pin %.1f to %.1f ps" [[$iterm getInst] getName] {*}[slow_arrivals $iterm]]
}
close $report

report_clock_latency -clocks [all_clocks] > $report_dir/4_1_tree.latency.rpt
timing_summary 4_1_tree $corners

# AXI branch to the clk registers
# Pads go right behind the AXI gate, so that they stop with it, until the
# latest AXI register is within half a pad of the latest clk register.
proc late_arrival {net domain} {
  tcl::mathfunc::max {*}[lmap entry [branch_registers $net $domain] {
    lassign $entry iterm
    pin_arrival $iterm
  }]
}
set axi_pads 0
for {set round 0} {$round < 3} {incr round} {
  set clk_late [late_arrival $root_net clk]
  set axi_late [late_arrival $axi_net axi]
  set count [expr {int(round(($clk_late - $axi_late) / $pad_delay))}]
  puts [format "cts: AXI round %d, clk registers to %.1f ps, AXI registers to %.1f ps, %d pads" $round \
    $clk_late $axi_late [expr {max(0, $count)}]]
  if {$count <= 0} {
    break
  }
  pad_net $axi_net $count
  incr axi_pads $count
  detailed_placement
  estimate_parasitics -placement
}

# Timing repair at both corners
# Case analysis doesn't reach through the buffers and gates edited above
# until the constraints are read again.
reread_constraints $sdc
# The wider margin of the later stages ran the hold repair here out of
# buffers (RSZ-0060), so the tree keeps 10 ps.
set hold_margin 10
# Feed nets of 150 to 160 um from a BUFx12f came out of detailed routing
# with 327 to 374 ps edges against the 320 ps limit (run t9), and a feed
# input ran 122 ps through one wire of about 100 um into a station's clock
# gate, which missed setup by 26.7 ps (trial t11d), so no wire runs longer
# than 60 um without a repeater. A feed station's skid select (122 loads
# within 24 um on one BUFx10) came out at 352 ps in trial t11b and, with a
# slew margin of 30% here, at 379 ps in t11c: detailed routing put its
# 86 um on M1 and M2, whose resistance global routing's estimate does not
# see. Nets are held to 32 loads, so that each group of loads gets a buffer
# of its own.
set_max_fanout 32 [current_design]
repair_design -max_wire_length 60
repair_timing -setup -repair_tns 100 -max_iterations 600 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Crossing hold
# A path from an input port or a partition's output pin straight into a top
# register lost 34 ps of fast-corner hold between global and detailed
# routing (run t4), more than the later stages' 25 ps margin, because the
# partition chains, the taps and the port budgets move apart once routed.
# Each such register or partition pin gets RVT buffers ahead of it, one a
# round, until it has 45 ps at both corners or six buffers. A buffer gives
# about 10 ps at the fast corner and 30 ps at the slow one, where the port
# paths miss, so each round measures again.
# A port's pin yields the cell of its first load as the start's cell, so a
# port start is told by the pin itself: run t8 took the feed inputs for top
# registers and left them without crossing buffers.
# The stations' registers line the partitions' edges, where the top has only
# M7 above the partitions beside them. Buffers at the registers made that
# column so dense that global route's incremental rerouting stalled on the
# first hold buffer of the later repair (trial t9a), so the buffers stand
# 12 um further into the spine. A register with less than 40 ps of setup
# slack gets none, as the AXI inputs went 8.6 ps negative otherwise.
set crossing_margin 45.0
set crossing_limit 6
set crossing_offset 12.0
set crossing_setup_guard 40.0
set crossing_buffers 0
set crossing_counts [dict create]
for {set round 0} {$round < $crossing_limit} {incr round} {
  # Names first, since an edit of the netlist frees the paths found
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $crossing_margin -sort_by_slack] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} {
      set start_cell [get_cells -quiet -of_objects $start]
      if {$start_cell eq "" || ![string match u_ch* [get_full_name $start_cell]]} {
        continue
      }
    }
    set end_pin [get_property $path_end endpoint]
    if {[$end_pin is_top_level_port] || [get_property $end_pin direction] ne "input"} {
      continue
    }
    lappend ends [get_full_name $end_pin]
  }
  set ends [lmap end_name $ends {
    if {[dict exists $crossing_counts $end_name] && [dict get $crossing_counts $end_name] >= $crossing_limit} {
      continue
    }
    if {[get_property [get_pins $end_name] slack_max] < $crossing_setup_guard} {
      continue
    }
    set end_name
  }]
  set added 0
  foreach end_name $ends {
    lassign [[sta::sta_to_db_pin [get_pins $end_name]] getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set shift [expr {min($crossing_offset, abs($spine_x - $x))}]
    set x [expr {$spine_x > $x ? $x + $shift : $x - $shift}]
    incr crossing_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $end_name] \
      -location [list $x [ord::dbu_to_microns $y]] \
      -buffer_name crossing_hold_$crossing_buffers -net_name crossing_hold_net_$crossing_buffers
    dict incr crossing_counts $end_name
    incr added
  }
  puts "cts: crossing round $round, $added buffers"
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $crossing_buffers crossing buffers ahead of [dict size $crossing_counts] registers"
check_placement -verbose

timing_summary 4_1_cts $corners
write_timing_reports 4_1_cts $corners
write_stage 4_1_cts.odb
