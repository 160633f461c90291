# Standard-cell power of each activity window by unit and by clock tree, clock pins and data
#
# Environment: POWER_ODB, POWER_SDC, POWER_SPEF, POWER_MACROS, POWER_SCOPE,
# POWER_WINDOWS (pairs of window name and VCD file), BREAKDOWN_DIR, and
# POWER_LIBERTY if set (views of hardened partitions, for a top)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Typical libraries of every Vt flavour, and the macros' only view
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(POWER_LIBERTY)]} {
  foreach view $::env(POWER_LIBERTY) {
    read_liberty $view
  }
}

# Design and its parasitics
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out_dir $::env(BREAKDOWN_DIR)
file mkdir $out_dir

# Cells outside every unit are counted under the level's own name
set level [$block getName]

# Unit of a named register or macro: its first level of hierarchy, or a
# generate block of the top with all of its lanes
proc name_unit {name} {
  global level
  if {[regexp {^([ug]_[A-Za-z0-9_]+)([.\\\[]|$)} $name -> unit]} {
    return $unit
  }
  return $level
}

# Register group: the name without bit indices and the mapper's suffix
proc name_group {name} {
  regsub {\$.*$} $name {} stem
  regsub -all {\\?\[[0-9]+\\?\]} $stem {} stem
  return $stem
}

proc majority {counts} {
  set best ""
  set most -1
  foreach {key count} $counts {
    if {$count > $most} {
      set best $key
      set most $count
    }
  }
  return $best
}

# Cell kinds
set kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    dict set kind $name macro
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
    dict set kind $name register
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    dict set kind $name fill
  } else {
    dict set kind $name logic
  }
}

# Clock network from the clock sources through buffers, inverters and gates
# A cell that the clock reaches on a data pin stays logic.
set tree_children [dict create]
set tree_parent [dict create]
set sink_cap [dict create]
set tree_order {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend queue [list [$bterm getNet] ""]
    }
  }
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net parent
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set master_name [[$inst getMaster] getName]
    set cap [[sta::find_pin $name/$pin] liberty_port]
    if {[dict get $kind $name] in {register macro}} {
      dict lappend tree_children $parent $name
      if {$parent ne ""} {
        set before [expr {[dict exists $sink_cap $parent] ? [dict get $sink_cap $parent] : 0.0}]
        dict set sink_cap $parent [expr {$before + [$cap capacitance $scene max]}]
      }
      continue
    }
    if {[string match ICG* $master_name]} {
      if {$pin ne "CLK"} {
        continue
      }
      dict set kind $name gate
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      dict set kind $name tree
    } else {
      continue
    }
    dict lappend tree_children $parent $name
    dict set tree_parent $name $parent
    lappend tree_order $name
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL"} {
        lappend queue [list [$output getNet] $name]
      }
    }
  }
}

# Unit of each tree cell from the registers and macros below it
set sink_units [dict create]
foreach name [lreverse $tree_order] {
  set counts [dict create]
  foreach child [expr {[dict exists $tree_children $name] ? [dict get $tree_children $name] : {}}] {
    if {[dict get $kind $child] in {register macro}} {
      dict incr counts [name_unit $child]
    } elseif {[dict exists $sink_units $child]} {
      dict for {unit count} [dict get $sink_units $child] {
        dict incr counts $unit $count
      }
    }
  }
  dict set sink_units $name $counts
}

# A cell with no sink below (a dummy load) takes its parent's unit
set unit [dict create]
foreach name $tree_order {
  set counts [dict get $sink_units $name]
  set parent [dict get $tree_parent $name]
  if {[dict size $counts] == 1} {
    dict set unit $name [lindex $counts 0]
  } elseif {[dict size $counts] == 0 && $parent ne ""} {
    dict set unit $name [dict get $unit $parent]
  } else {
    dict set unit $name trunk
  }
}

# Unit of a logic cell: the unit that most of its loads belong to
# Loads are followed through logic up to registers, macros, gates and ports.
proc logic_unit {inst} {
  global unit kind level
  set name [$inst getName]
  if {[dict exists $unit $name]} {
    return [dict get $unit $name]
  }
  dict set unit $name $level
  set counts [dict create]
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getSigType] ne "SIGNAL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
      dict incr counts $level
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      switch [dict get $kind $load_name] {
        register - macro {
          dict incr counts [name_unit $load_name]
        }
        logic {
          dict incr counts [logic_unit $load_inst]
        }
        default {
          dict incr counts [dict get $unit $load_name]
        }
      }
    }
  }
  if {[dict size $counts] > 0} {
    dict set unit $name [majority $counts]
  }
  return [dict get $unit $name]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [dict get $kind $name] {
    register - macro {
      dict set unit $name [name_unit $name]
    }
    logic {
      logic_unit $inst
    }
  }
}

# Share of each tree cell's switching power that charges register and macro clock pins
set pin_share [dict create]
foreach name $tree_order {
  set share 0.0
  if {[dict exists $sink_cap $name]} {
    foreach output [[$block findInst $name] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL"} {
        set net [sta::find_net [[$output getNet] getName]]
        set total [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
        if {$total > 0} {
          set share [expr {[dict get $sink_cap $name] / $total}]
        }
      }
    }
  }
  dict set pin_share $name $share
}

# Clock tree with the sinks below each cell
set handle [open $out_dir/clock_tree.tsv w]
puts $handle [join {instance master kind parent unit sinks} "\t"]
foreach name $tree_order {
  set master [[[$block findInst $name] getMaster] getName]
  puts $handle [join [list $name $master [dict get $kind $name] [dict get $tree_parent $name] [dict get $unit $name] \
                        [dict get $sink_units $name]] "\t"]
}
close $handle

set registers {}
foreach name [dict keys $kind] {
  if {[dict get $kind $name] eq "register"} {
    lappend registers $name
  }
}

set classes {tree gate pins data}
set class_title [dict create tree "tree buffers" gate "clock gates" pins "clock pins" data "data"]

proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

proc percent {part whole} {
  return [format %.1f%% [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]]
}

proc table {handle header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set border {}
  foreach width $widths {
    lappend border [string repeat = $width]
  }
  puts $handle [join $border "  "]
  set line {}
  foreach cell $header width $widths {
    lappend line [format %-${width}s $cell]
  }
  puts $handle [string trimright [join $line "  "]]
  puts $handle [join $border "  "]
  foreach row $rows {
    set line {}
    foreach cell $row width $widths {
      lappend line [format %-${width}s $cell]
    }
    puts $handle [string trimright [join $line "  "]]
  }
  puts $handle [join $border "  "]
}

# One window after the other
# Every VCD holds the same nets, so each read replaces the whole annotation
# of the window before, the clock-pin pass included.
foreach {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  puts "BREAKDOWN window $window"
  report_activity_annotation

  # Whole power of every cell
  set power [dict create]
  foreach name [dict keys $kind] {
    if {[dict get $kind $name] in {fill macro}} {
      continue
    }
    dict set power $name [sta::instance_power [sta::find_instance $name] $scene]
  }

  # Toggle rate at each tree cell's output
  set clocked [dict create]
  foreach name $tree_order {
    set output [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
    dict set clocked $name [lindex [get_property [lindex $output 0] activity] 0]
  }

  # Design total without macros, for the sums below
  # design_power lists internal, switching, leakage and total of the whole
  # design, then of the sequential, combinational, clock, macro and pad groups.
  set design [sta::design_power $scene]
  set design_cells [expr {[lindex $design 3] - [lindex $design 19] - [lindex $design 23]}]

  # Register clock pins alone: data pins and outputs still, their states kept
  # Every duty is read before the first change, because a change makes the
  # next read propagate the whole design's activity again.
  set still {}
  foreach name $registers {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend still $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set clock_pin [dict create]
  foreach name $registers {
    dict set clock_pin $name [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
  }

  # Split into classes
  set rows {}
  set totals [dict create]
  set leakage [dict create]
  foreach name [dict keys $power] {
    lassign [dict get $power $name] internal switching leak total
    set cell_unit [dict get $unit $name]
    set parts [dict create tree 0.0 gate 0.0 pins 0.0 data 0.0]
    switch [dict get $kind $name] {
      tree - gate {
        set pins [expr {$switching * [dict get $pin_share $name]}]
        dict set parts [dict get $kind $name] [expr {$total - $pins}]
        dict set parts pins $pins
        set group "[dict get $class_title [dict get $kind $name]], $cell_unit"
      }
      register {
        set pins [dict get $clock_pin $name]
        dict set parts pins $pins
        dict set parts data [expr {$total - $pins}]
        set group [name_group $name]
      }
      default {
        dict set parts data $total
        set group "logic, $cell_unit"
      }
    }
    dict for {class value} $parts {
      dict set totals $cell_unit $class [expr {([dict exists $totals $cell_unit $class]
                                                ? [dict get $totals $cell_unit $class] : 0.0) + $value}]
    }
    dict set leakage $cell_unit [expr {([dict exists $leakage $cell_unit] ? [dict get $leakage $cell_unit] : 0.0)
                                       + $leak}]
    set rate [expr {[dict exists $clocked $name] ? [dict get $clocked $name] : ""}]
    lappend rows [list $name [[[$block findInst $name] getMaster] getName] [dict get $kind $name] $cell_unit \
                    $group $internal $switching $leak $total {*}[dict values $parts] $rate]
  }

  # Every cell, for further grouping
  set handle [open $out_dir/$window.cells.tsv w]
  puts $handle [join {instance master kind unit group internal_w switching_w leakage_w total_w tree_w gate_w
                      pins_w data_w output_toggles_per_s} "\t"]
  foreach row [lsort -real -decreasing -index 8 $rows] {
    puts $handle [join $row "\t"]
  }
  close $handle

  # Sums
  set grand 0.0
  set class_sum [dict create tree 0.0 gate 0.0 pins 0.0 data 0.0]
  dict for {cell_unit parts} $totals {
    dict for {class value} $parts {
      dict set class_sum $class [expr {[dict get $class_sum $class] + $value}]
      set grand [expr {$grand + $value}]
    }
  }

  # The cells must add up to the design's own total
  if {abs($grand - $design_cells) > 1e-3 * $design_cells} {
    error "window $window: the cells add up to [mw $grand] mW, the design to [mw $design_cells] mW"
  }

  set handle [open $out_dir/$window.breakdown.txt w]
  puts $handle "Window $window, standard cells [mw $grand] mW\n"

  # Unit against class
  set unit_rows {}
  foreach cell_unit [dict keys $totals] {
    set sum 0.0
    set row [list $cell_unit]
    foreach class $classes {
      set value [dict get $totals $cell_unit $class]
      lappend row [mw $value]
      set sum [expr {$sum + $value}]
    }
    lappend row [mw [dict get $leakage $cell_unit]] [mw $sum] [percent $sum $grand]
    lappend unit_rows $row
  }
  set unit_rows [lsort -real -decreasing -index end-1 $unit_rows]
  set row [list all]
  foreach class $classes {
    lappend row [mw [dict get $class_sum $class]]
  }
  set all_leakage 0.0
  foreach value [dict values $leakage] {
    set all_leakage [expr {$all_leakage + $value}]
  }
  lappend row [mw $all_leakage] [mw $grand] 100.0%
  lappend unit_rows $row
  set header {unit "tree mW" "gates mW" "clock pins mW" "data mW" "of it leakage mW" "total mW" share}
  table $handle $header $unit_rows
  puts $handle ""

  # Largest groups: each unit's share of each class, registers and logic apart
  set groups [dict create]
  foreach row $rows {
    lassign $row name master cell_kind cell_unit group internal switching leak total tree gate pins data
    set data_title [expr {$cell_kind eq "register" ? "register data" : "logic"}]
    foreach {title value} [list "tree buffers" $tree "clock gates" $gate "clock pins" $pins $data_title $data] {
      set key "$cell_unit, $title"
      dict set groups $key [expr {([dict exists $groups $key] ? [dict get $groups $key] : 0.0) + $value}]
    }
  }
  set group_rows {}
  dict for {group value} $groups {
    lappend group_rows [list $group [mw $value] [percent $value $grand]]
  }
  set group_rows [lsort -real -decreasing -index 1 $group_rows]
  table $handle {group mW share} [lrange $group_rows 0 19]
  puts $handle ""

  # Register groups with the most clock pin power
  set stems [dict create]
  foreach row $rows {
    lassign $row name master cell_kind cell_unit group internal switching leak total tree gate pins data
    if {$cell_kind eq "register"} {
      dict set stems $group [expr {([dict exists $stems $group] ? [dict get $stems $group] : 0.0) + $pins}]
    }
  }
  set stem_rows {}
  dict for {group value} $stems {
    lappend stem_rows [list $group [mw $value] [percent $value $grand]]
  }
  table $handle {"register group" "clock pins mW" share} [lrange [lsort -real -decreasing -index 1 $stem_rows] 0 9]
  puts $handle ""

  # Largest cells
  set cell_rows {}
  foreach row [lrange [lsort -real -decreasing -index 8 $rows] 0 19] {
    lassign $row name master cell_kind cell_unit group internal switching leak total
    lappend cell_rows [list $name $master $cell_kind $cell_unit [mw $total] [percent $total $grand]]
  }
  table $handle {instance master kind unit mW share} $cell_rows
  close $handle

  set handle [open $out_dir/$window.breakdown.txt]
  puts [read $handle]
  close $handle
  puts "BREAKDOWN end $window"
}
