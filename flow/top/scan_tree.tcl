# Buffer trees of scan_en and test_mode
# The repair buffers on these nets zigzag along the spine, and in run t6 one
# of their wires ran 190 um south to the g_feed_spine[3] station and gave it a
# 526 ps edge once routed. The nets get planned trees instead: a trunk up the
# spine with a repeater every 65 um or so, a buffer for each cluster of sinks
# and one beside each partition pin. Repair leaves the trees alone until the
# placement is legal. Note that the back-end stages hold both nets by case
# analysis, and their repairs then pass over them, so the trees must meet the
# slew limit as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um_to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# A buffer at (x, y) um, fed from a net, driving a new net
proc tree_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::scan_tree_nets ${name}_net
  lappend ::scan_tree_cells $name
  return $net
}

# Sinks split in halves across their longer side until each part is small
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Spine between the partition columns
set west_edge 0
set east_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bcc_channel"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
set port_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]

# Clock gates where the tree builder will put them
# The tree builder moves every gate to the middle of its gated sinks, up to
# 190 um along the spine (run t6), which would leave the gate's branch of
# these trees behind. The gates go there now, so that the trees are built to
# their final places.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  incr gates_moved
}
puts "scan tree: $gates_moved clock gates moved to their sinks"

set trunk_pitch 65.0
set cluster_limit 20
set cluster_span 20.0
set node_fanout 8
set scan_tree_nets {}
set scan_tree_cells {}

foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  lappend scan_tree_nets [$port_net getName]

  # Sinks behind the repair buffers
  set nets [list $port_net]
  set buffers {}
  set cell_sinks {}
  set partition_sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        error "$port passes an inverter, [$inst getName]"
      }
      if {[string match BUF* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sink [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {$master eq "bcc_channel"} {
        lappend partition_sinks $sink
      } else {
        lappend cell_sinks $sink
      }
    }
  }
  foreach sink [concat $cell_sinks $partition_sinks] {
    [lindex $sink 0] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Trunk from the port up the spine
  set port_x [expr {[[[$block findBTerm $port] getBBox] xMin] / double($dbu)}]
  set top_y [tcl::mathfunc::max {*}[lmap sink [concat $cell_sinks $partition_sinks] {lindex $sink 2}]]
  set hops [expr {max(1, int(round(($top_y - $port_y) / $trunk_pitch)))}]
  set step [expr {max(1.0, ($top_y - $port_y) / $hops)}]
  set node_nets [list [tree_buffer ${port}_trunk_0 BUFx8_ASAP7_75t_R $port_net $port_x $port_y]]
  for {set hop 1} {$hop < $hops} {incr hop} {
    lappend node_nets [tree_buffer ${port}_trunk_$hop BUFx8_ASAP7_75t_R [lindex $node_nets end] \
      $port_x [expr {$port_y + $hop * $step}]]
  }

  # Loads of each trunk node, those up to the next node
  set node_loads [dict create]
  set clusters [expr {[llength $cell_sinks] > 0 ? [split_sinks $cell_sinks $cluster_limit $cluster_span] : {}}]
  set local_count 0
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    set node [expr {min($hops - 1, max(0, int(floor(($y - $port_y) / $step))))}]
    set master [expr {[llength $cluster] > 12 ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    dict lappend node_loads $node [list $cluster $master $x $y]
  }
  foreach sink $partition_sinks {
    lassign $sink iterm x y
    set node [expr {min($hops - 1, max(0, int(floor(($y - $port_y) / $step))))}]
    set buffer_x [expr {$x < $spine_x ? $x + 2.0 : $x - 4.0}]
    dict lappend node_loads $node [list [list $sink] BUFx4_ASAP7_75t_R $buffer_x $y]
  }

  # Local buffers, then branch buffers over near groups of them until each
  # trunk node drives a few
  dict for {node loads} $node_loads {
    set pins {}
    foreach load $loads {
      lassign $load sinks master x y
      set name ${port}_local_$local_count
      set net [tree_buffer $name $master [lindex $node_nets $node] $x $y]
      foreach sink $sinks {
        [lindex $sink 0] connect $net
      }
      lappend pins [list [[$block findInst $name] findITerm A] $x $y]
      incr local_count
    }
    set level 0
    while {[llength $pins] > $node_fanout} {
      set groups [split_sinks $pins $node_fanout 1e9]
      set pins {}
      set index 0
      foreach group $groups {
        lassign [centroid $group] x y
        set name ${port}_branch_${node}_${level}_$index
        set net [tree_buffer $name BUFx8_ASAP7_75t_R [lindex $node_nets $node] $x $y]
        foreach pin $group {
          [lindex $pin 0] disconnect
          [lindex $pin 0] connect $net
        }
        lappend pins [list [[$block findInst $name] findITerm A] $x $y]
        incr index
      }
      incr level
    }
  }
  puts "scan tree: $port, [llength $buffers] repair buffers removed, [llength $cell_sinks] cell and\
    [llength $partition_sinks] partition sinks, $hops trunk nodes, $local_count local buffers"
}

set_dont_touch [get_nets $scan_tree_nets]
set_dont_touch [get_cells $scan_tree_cells]
