# Partition clock tree of a fixed depth, and the scan_en buffer tree

set fanout_limit 8
# Leaf cluster span, half perimeter in DBU
# Run s13 routed a leaf of seven registers over 149 um to 73.8 ps at TT.
set leaf_span 60000
# Clock cells are LVT. With RVT the same tree reached 376 ps and 72 ps of
# skew at the slow corner on placement parasitics, over the partition's
# 330 ps.
set clock_vt L
set trunk_master BUFx12f_ASAP7_75t_$clock_vt
set tap_master BUFx16f_ASAP7_75t_$clock_vt
set branch_master BUFx2_ASAP7_75t_$clock_vt
set leaf_master BUFx2_ASAP7_75t_$clock_vt
set macro_leaf_master BUFx12f_ASAP7_75t_$clock_vt

set block [ord::get_db_block]
set cell_count 0

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "no master $name"
  }
  return $found
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Items {object x y} in groups of at most capacity, by halving along the
# longer side, so that the groups are as few and as compact as possible. A
# group whose box spans more than span (half perimeter, 0 for no limit) is
# halved too.
proc split_clusters {items capacity {span 0}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $capacity && ($span == 0 || $count == 1 || $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, ($count + $capacity - 1) / $capacity)}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$first - 1}]] $capacity $span] \
    [split_clusters [lrange $sorted $first end] $capacity $span]]
}

# A cell at x y whose output drives a new net, named by a running count
proc new_driver {master_name prefix x y signal_type} {
  set block [ord::get_db_block]
  set index [incr ::cell_count]
  set inst [odb::dbInst_create $block [master $master_name] ${prefix}_$index]
  set net [odb::dbNet_create $block ${prefix}_${index}_net]
  $net setSigType $signal_type
  [output_pin $inst] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc output_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc input_pin {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Clock network as placed
# Every clock pin hangs on the port through at most two gates, and nothing
# else may sit on the network yet.
set clock_net [[$block findBTerm clk] getNet]
set drives_gates [dict create]
set sinks {}
set old_nets {}
set pending [list [list $clock_net {}]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net gates
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master_name] && $pin eq "CLK"} {
      if {[llength $gates] > 0} {
        dict set drives_gates [lindex $gates end] 1
      }
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend pending [list $output [concat $gates [list $inst]]]
      }
    } elseif {[[$inst getMaster] isBlock] && $pin eq "clk"} {
      lappend sinks [list $iterm macro $gates]
    } elseif {![string match ICG* $master_name] && $pin eq "CLK"} {
      lappend sinks [list $iterm register $gates]
    } else {
      fail "clock reaches [$inst getName]/$pin, which is neither a gate nor a clock pin"
    }
  }
}

# Strips between the macro columns
# A cluster never spans a macro column, so every sink belongs to the strip
# or area east of the column edges that lie to its west.
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] < $core_middle} {
    lappend column_edges [$box xMax]
  }
}
set column_edges [lsort -integer -unique $column_edges]
proc region_of {x} {
  set region 0
  foreach edge $::column_edges {
    if {$edge <= $x} {
      incr region
    }
  }
  return $region
}

# Gate kinds by structure
set gate_counts [dict create root 0 leaf 0 sram 0]
set leaf_groups [dict create]
foreach entry $sinks {
  lassign $entry iterm kind gates
  switch [llength $gates] {
    0 {
      set root ""
      set leaf ""
    }
    1 {
      set gate [lindex $gates 0]
      if {[dict exists $drives_gates $gate]} {
        set root $gate
        set leaf ""
      } else {
        set root ""
        set leaf $gate
      }
    }
    2 {
      lassign $gates root leaf
    }
    default {
      fail "[[$iterm getInst] getName] is behind [llength $gates] clock gates"
    }
  }
  lassign [pin_point $iterm] x y
  dict lappend leaf_groups [list $root $leaf $kind [region_of $x]] [list $iterm $x $y]
}
set gate_kind [dict create]
dict for {key members} $leaf_groups {
  lassign $key root leaf kind
  if {$root ne ""} {
    dict set gate_kind $root root
  }
  if {$leaf ne ""} {
    dict set gate_kind $leaf [expr {$kind eq "macro" ? "sram" : "leaf"}]
  }
}
dict for {gate kind} $gate_kind {
  dict incr gate_counts $kind
}
puts "cts: [llength $sinks] clock pins, gates near the root [dict get $gate_counts root],\
 leaf gates [dict get $gate_counts leaf], SRAM gates [dict get $gate_counts sram]"

# Everything off the old network
foreach entry $sinks {
  [lindex $entry 0] disconnect
}
dict for {gate kind} $gate_kind {
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
}
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Tap points
# The line-buffer macros stand in two columns on the west side, so the taps
# cover the logic area east of them in two columns of eight. Sinks in the
# strip between the macro columns are served from the nearer column.
set logic_west [lindex $column_edges end]
set logic_width [expr {[$core xMax] - $logic_west}]
set logic_height [expr {[$core yMax] - [$core yMin]}]
set trunk_x [expr {$logic_west + $logic_width / 2}]
set trunk_y [expr {[$core yMin] + $logic_height / 2}]
set taps {}
foreach north {-1 1} {
  foreach middle {-1 1} {
    set node_y [expr {$trunk_y + $north * $logic_height / 4 + $middle * $logic_height / 8}]
    foreach east {-1 1} {
      foreach step {-1 1} {
        lappend taps [list [expr {round($trunk_x + $east * $logic_width / 4)}] \
          [expr {round($node_y + $step * $logic_height / 16)}]]
      }
    }
  }
}

# Leaf clusters, each at the tap nearest to it
# An SRAM clock pin is a cluster of its own, driven by a larger buffer.
set tap_leaves [dict create]
set leaf_total 0
dict for {key members} $leaf_groups {
  set capacity [expr {[lindex $key 2] eq "macro" ? 1 : $fanout_limit}]
  foreach cluster [split_clusters $members $capacity $leaf_span] {
    lassign [centroid $cluster] x y
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $taps]} {incr index} {
      lassign [lindex $taps $index] tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    dict lappend tap_leaves $best [list $key $x $y $cluster]
    incr leaf_total
  }
}

# Gates and their copies
# The placed gate serves its first cluster, and each further cluster gets a
# copy on the same enable and test enable.
set gate_used [dict create]
proc gate_copy {gate x y} {
  set block [ord::get_db_block]
  set master [master [regsub {_ASAP7_75t_.*$} [[$gate getMaster] getName] {}]_ASAP7_75t_$::clock_vt]
  if {![dict exists $::gate_used $gate]} {
    dict set ::gate_used $gate 0
    set inst $gate
    $inst swapMaster $master
  } else {
    dict incr ::gate_used $gate
    set inst [odb::dbInst_create $block $master "[$gate getName]_copy[dict get $::gate_used $gate]"]
    foreach pin {ENA SE} {
      [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_gated_[incr ::cell_count]]
  $net setSigType CLOCK
  [$inst findITerm GCLK] connect $net
  return [list $inst $net]
}

# A driver of a group: a copy of its gate, or a buffer in its place
proc group_driver {gate master_name prefix x y} {
  if {$gate ne ""} {
    return [gate_copy $gate $x $y]
  }
  return [new_driver $master_name $prefix $x $y CLOCK]
}

# Below each tap
# Every clock pin passes three cells below its tap: a gate near the root or a
# buffer in its place, a leaf gate or a buffer in its place, and a leaf
# buffer. Leaf buffers under the same two gates form groups of up to eight
# behind a leaf gate or its buffer, and those under the same gate near the
# root form groups of up to eight behind that gate or its buffer.
set tap_loads [dict create]
set level_cells [dict create leaf {} middle {} upper {}]
dict for {tap leaves} $tap_leaves {
  set by_gates [dict create]
  foreach leaf $leaves {
    lassign $leaf key x y cluster
    lassign $key root gate kind region
    set master_name [expr {$kind eq "macro" ? $macro_leaf_master : $leaf_master}]
    lassign [new_driver $master_name clock_leaf $x $y CLOCK] inst net
    foreach member $cluster {
      [lindex $member 0] connect $net
    }
    dict lappend by_gates [list $root $gate $region] [list [input_pin $inst] $x $y]
    dict lappend level_cells leaf $inst
  }
  set by_root [dict create]
  dict for {key members} $by_gates {
    lassign $key root gate region
    foreach group [split_clusters $members $fanout_limit] {
      lassign [centroid $group] x y
      lassign [group_driver $gate $branch_master clock_branch $x $y] inst net
      foreach member $group {
        [lindex $member 0] connect $net
      }
      dict lappend by_root [list $root $region] [list [input_pin $inst] $x $y]
      dict lappend level_cells middle $inst
    }
  }
  dict for {key members} $by_root {
    set root [lindex $key 0]
    foreach group [split_clusters $members $fanout_limit] {
      lassign [centroid $group] x y
      lassign [group_driver $root $branch_master clock_branch $x $y] inst net
      foreach member $group {
        [lindex $member 0] connect $net
      }
      dict lappend tap_loads $tap [list [input_pin $inst] $x $y]
      dict lappend level_cells upper $inst
    }
  }
}
set copies 0
dict for {gate count} $gate_used {
  incr copies $count
}
puts "cts: $leaf_total leaf buffers, [llength [dict get $level_cells middle]] leaf gates or buffers,\
 [llength [dict get $level_cells upper]] gates near the root or buffers, $copies gate copies"

# Trunk
# An H-tree of equal buffers: the root at the pin feeds two nodes a quarter
# of the height above and below the middle, each of them two nodes an eighth
# further out, and each of those four taps in the two columns. A tap with
# more than eight loads gets a second buffer at the same point.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {min([$pin_box xMin], [$core xMax] - 2000)}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [new_driver $trunk_master clock_trunk $root_x $root_y CLOCK] root root_net
[$root findITerm A] connect $clock_net
set tap_index 0
set tap_buffers 0
foreach north {-1 1} {
  set half_y [expr {round($trunk_y + $north * $logic_height / 4)}]
  lassign [new_driver $trunk_master clock_trunk $trunk_x $half_y CLOCK] half half_net
  [$half findITerm A] connect $root_net
  foreach middle {-1 1} {
    set node_y [expr {round($half_y + $middle * $logic_height / 8)}]
    lassign [new_driver $trunk_master clock_trunk $trunk_x $node_y CLOCK] node node_net
    [$node findITerm A] connect $half_net
    for {set corner 0} {$corner < 4} {incr corner} {
      lassign [lindex $taps $tap_index] tap_x tap_y
      set loads [expr {[dict exists $tap_loads $tap_index] ? [dict get $tap_loads $tap_index] : {}}]
      foreach group [split_clusters $loads $fanout_limit] {
        if {[llength $group] == 0} {
          continue
        }
        lassign [new_driver $tap_master clock_tap $tap_x $tap_y CLOCK] tap tap_net
        [$tap findITerm A] connect $node_net
        foreach member $group {
          [lindex $member 0] connect $tap_net
        }
        incr tap_buffers
      }
      incr tap_index
    }
  }
}
puts "cts: trunk of 7 buffers, $tap_buffers tap buffers at [llength $taps] taps"

# scan_en tree
# The placement's repair buffered scan_en as it found it. Those buffers come
# out, and every scan flop and gate (copies too) hangs on a planned tree of
# leaf buffers for up to 24 pins and upper buffers for up to eight each.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_nets [list $scan_net]
set scan_buffers {}
set scan_pins {}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend scan_buffers $inst
      lappend scan_nets [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master_name]} {
      fail "scan_en passes inverter [$inst getName]"
    } else {
      lappend scan_pins [list $iterm {*}[pin_point $iterm]]
    }
  }
}
foreach entry $scan_pins {
  [lindex $entry 0] disconnect
}
foreach inst $scan_buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $scan_nets 1 end] {
  odb::dbNet_destroy $net
}
set items $scan_pins
set capacity 24
set scan_master BUFx4_ASAP7_75t_$primary_vt
set scan_levels 0
while {[llength $items] > $fanout_limit} {
  set next {}
  foreach group [split_clusters $items $capacity] {
    lassign [centroid $group] x y
    lassign [new_driver $scan_master scan_tree $x $y SIGNAL] inst net
    foreach member $group {
      [lindex $member 0] connect $net
    }
    lappend next [list [$inst findITerm A] $x $y]
  }
  set items $next
  set capacity $fanout_limit
  set scan_master BUFx8_ASAP7_75t_$primary_vt
  incr scan_levels
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {min([$port_box xMin], [$core xMax] - 2000)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [new_driver BUFx12f_ASAP7_75t_$primary_vt scan_tree $port_x $port_y SIGNAL] inst net
[$inst findITerm A] connect $scan_net
foreach member $items {
  [lindex $member 0] connect $net
}
puts "cts: scan_en reaches [llength $scan_pins] pins through [expr {$scan_levels + 1}] buffer levels,\
 [llength $scan_buffers] placement buffers removed"

detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drive and balance
# Every cell below the taps is sized up until the edge at its output and at
# the pins it drives is 40 ps or less at the slow corner, so that each
# level's delay depends little on its load. The levels are then sized a step
# at a time, from the gates near the root down to the leaf buffers, towards
# the mean arrival of all clock pins at the slow corner, each cell by the
# mean of the pins below it. Leaf buffers only shrink, since a larger leaf
# buffer loads its gate and makes its neighbours late. Pin loads only count
# once the parasitics are estimated again, so that is done before every pass.
set drive_slew_limit 40.0
set tolerance 3.0
set size_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc resize {inst step} {
  regexp {^([^_]+)_} [[$inst getMaster] getName] -> size
  foreach ladder $::size_ladders {
    set index [lsearch -exact $ladder $size]
    if {$index < 0} {
      continue
    }
    incr index $step
    if {$index < 0 || $index >= [llength $ladder]} {
      return 0
    }
    $inst swapMaster [master [lindex $ladder $index]_ASAP7_75t_$::clock_vt]
    return 1
  }
  return 0
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Worst edge at the output and at the pins it drives
proc output_slew {inst} {
  set output [output_pin $inst]
  set worst [get_property [sta_pin $output] slew_max]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# Clock pins below each cell
set pins_below [dict create]
foreach level {leaf middle upper} {
  foreach inst [dict get $level_cells $level] {
    set pins {}
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$level eq "leaf"} {
        lappend pins [sta_pin $iterm]
      } else {
        lappend pins {*}[dict get $pins_below [$iterm getInst]]
      }
    }
    dict set pins_below $inst $pins
  }
}
set clock_pins [concat {*}[lmap inst [dict get $level_cells leaf] {dict get $pins_below $inst}]]

proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin $::clock_pins {
    dict set arrivals $pin [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean_below {inst arrivals} {
  set sum 0.0
  set pins [dict get $::pins_below $inst]
  foreach pin $pins {
    set sum [expr {$sum + [dict get $arrivals $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_range {arrivals} {
  set values [dict values $arrivals]
  return [format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc drive {} {
  for {set pass 0} {$pass < 10} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [concat {*}[dict values $::level_cells]] {
      if {[output_slew $inst] > $::drive_slew_limit} {
        incr resized [resize $inst 1]
      }
    }
    if {$resized == 0} {
      break
    }
  }
}

drive
set arrivals [clock_arrivals]
set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts "cts: clock pins [arrival_range $arrivals] at the slow corner before the balance"

set floor [dict create]
for {set round 0} {$round < 2} {incr round} {
  set changes 0
  foreach level {upper middle leaf} {
    set shrunk {}
    for {set pass 0} {$pass < 3} {incr pass} {
      estimate_parasitics -placement
      foreach inst $shrunk {
        if {[output_slew $inst] > $drive_slew_limit} {
          resize $inst 1
          dict set floor $inst 1
          incr changes -1
        }
      }
      set arrivals [clock_arrivals]
      set shrunk {}
      set resized 0
      foreach inst [dict get $level_cells $level] {
        set error [expr {[mean_below $inst $arrivals] - $target}]
        if {$error > $tolerance && $level ne "leaf"} {
          incr resized [resize $inst 1]
        } elseif {$error < -$tolerance && ![dict exists $floor $inst] && [resize $inst -1]} {
          lappend shrunk $inst
          incr resized
        }
      }
      incr changes $resized
      if {$resized == 0} {
        break
      }
    }
  }
  drive
  detailed_placement
  estimate_parasitics -placement
  puts "cts: balance round $round, $changes cells resized, clock pins [arrival_range [clock_arrivals]]"
  if {$changes == 0} {
    break
  }
}
