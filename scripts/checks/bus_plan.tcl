# Spine buses of the routed top at one corner, for check_bus_plan.py

source $::env(FLOW_DIR)/backend/load.tcl

set corner $::env(BUS_CORNER)
set out $::env(BUS_OUT)
set table [open $out.tsv w]
proc emit {args} {
  puts $::table [join $args \t]
  flush $::table
}

# Database, constraints and parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so it is read again once the tree is
# propagated through the parasitics, as sign-off reads it. Read before them,
# it took a register 33 ps ahead of sign-off's on run t7.
set ::clock_tree_built 1
load_design $::env(BUS_DATABASE) $::env(MODE_SDC) [list $corner]
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(BUS_SPEF)
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drivers that the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# Buses
# Each bus names its partition instances and port patterns, where its
# inputs come from (an edge port or a register of a unit) and where its
# outputs go. Every register between them is a station.
set buses {
  feed_south {u_ch0 u_ch1} {feed_*} {port {feed_valid* feed_data* feed_sof* feed_eol*}} {port {feed_ready*}}
  feed_north {u_ch2 u_ch3} {feed_*} {port {feed_valid* feed_data* feed_sof* feed_eol*}} {port {feed_ready*}}
  positions {u_ch0 u_ch1 u_ch2 u_ch3} {pos_*} {unit u_sweep_gen} {}
  configuration {u_ch0 u_ch1 u_ch2 u_ch3} {cfg_*} {unit u_axi_regs} {unit u_axi_regs}
  output {u_ch0 u_ch1 u_ch2 u_ch3} {out_*} {} {port {drv_valid* drv_sol* drv_sof* drv_sample*}}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_end {rule object kind} {
  lassign $rule type patterns
  if {$type ne $kind} {
    return 0
  }
  set name [plain [$object getName]]
  foreach pattern $patterns {
    if {$kind eq "port" && [string match $pattern $name]} {
      return 1
    }
    if {$kind eq "unit" && [string match $pattern.* $name]} {
      return 1
    }
  }
  return 0
}

# Cells a trace stops at
proc dead_end {master} {
  expr {[$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]]}
}

# One step back from a net: its driver's inputs, through a register only by D
proc steps_back {net rule} {
  set steps {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [is_end $rule $bterm port]} {
      lappend steps [list end 0 "" {}]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $steps
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dead_end $master]} {
    return $steps
  }
  if {[$master isSequential]} {
    if {[is_end $rule $inst unit]} {
      return [list [list end 0 "" {}]]
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend steps [list [$data getNet] 1 [plain [$inst getName]] [list [pin_name $data]]]
    }
    return $steps
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend steps [list [$iterm getNet] 0 "" [list [pin_name $iterm]]]
    }
  }
  return $steps
}

# One step on from a net: its loads' outputs, into a register only by D
proc steps_on {net rule} {
  set steps {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [is_end $rule $bterm port]} {
      lappend steps [list end 0 "" {}]
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[dead_end $master]} {
      continue
    }
    set weight 0
    set station ""
    if {[$master isSequential]} {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      if {[is_end $rule $inst unit]} {
        lappend steps [list end 0 "" [list [pin_name $load]]]
        continue
      }
      set weight 1
      set station [plain [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend steps [list [$iterm getNet] $weight $station [list [pin_name $load]]]
      }
    }
  }
  return $steps
}

# Fewest registers from a partition pin's net to the bus's end, as a
# breadth-first search in which only a register costs a step. Returns the
# nets, pins and stations of that path, or an empty list.
set trace_limit 20000
proc trace {start rule direction} {
  set best [dict create $start 0]
  set parent [dict create $start {}]
  set level 0
  set queue [list $start]
  set next {}
  set seen 0
  while {[llength $queue] > 0} {
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      if {[dict get $best $net] < $level} {
        continue
      }
      if {[incr seen] > $::trace_limit} {
        return {}
      }
      set steps [expr {$direction eq "in" ? [steps_back $net $rule] : [steps_on $net $rule]}]
      foreach step $steps {
        lassign $step target weight station pins
        if {$target eq "end"} {
          set nets {}
          set stations {}
          set path_pins $pins
          for {set at $net} {$at ne ""} {set at [lindex [dict get $parent $at] 0]} {
            lappend nets $at
            lassign [dict get $parent $at] previous at_station at_pins
            if {$at_station ne ""} {
              lappend stations $at_station
            }
            lappend path_pins {*}$at_pins
          }
          return [list $nets $stations $path_pins]
        }
        set cost [expr {$level + $weight}]
        if {[dict exists $best $target] && [dict get $best $target] <= $cost} {
          continue
        }
        dict set best $target $cost
        dict set parent $target [list $net $station $pins]
        if {$weight} {
          lappend next $target
        } else {
          lappend queue $target
        }
      }
    }
    set queue $next
    set next {}
    incr level
  }
  return {}
}

# Routed length per layer of a net's wire, in dbu, and its via count
set wire_decoder [odb::dbWireDecoder]
proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths 0]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set previous ""
  set vias 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    }
  }
  return [list $lengths $vias]
}

proc microns {length} {
  format %.2f [expr {double($length) / $::dbu}]
}

emit database $::env(BUS_DATABASE) $corner

foreach {bus instances pattern source sink} $buses {
  set bus_nets [dict create]
  set through {}
  foreach instance $instances {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      emit missing $bus $instance - "no instance $instance"
      continue
    }
    set counts [dict create in 0 out 0]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {![string match $pattern $port]} {
        continue
      }
      set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      dict incr counts $direction
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        emit missing $bus $instance $port "no net on the pin"
        continue
      }
      emit pinnet $bus $instance $port [plain [$net getName]]
      set rule [expr {$direction eq "in" ? $source : $sink}]
      if {$rule eq ""} {
        emit missing $bus $instance $port "no $direction direction in this bus"
        continue
      }
      set path [trace $net $rule $direction]
      if {$path eq ""} {
        emit missing $bus $instance $port "no path to [lindex $rule 1]"
        continue
      }
      lassign $path nets stations path_pins
      set length 0
      foreach path_net $nets {
        if {![dict exists $bus_nets $path_net]} {
          dict set bus_nets $path_net [wire_layers $path_net]
        }
        foreach {layer layer_length} [lindex [dict get $bus_nets $path_net] 0] {
          incr length $layer_length
        }
      }
      lappend through [pin_name $iterm] {*}$path_pins
      if {$direction eq "out"} {
        set stations [lreverse $stations]
      }
      emit pin $bus $instance $port $direction [llength $stations] [microns $length] [join $stations " "]
      emit route $bus $instance $port {*}[lmap path_net $nets {plain [$path_net getName]}]
    }
    emit bits $bus $instance [dict get $counts in] [dict get $counts out]
  }

  # Wires of the bus
  set layer_lengths [dict create]
  dict for {net figures} $bus_nets {
    lassign $figures lengths vias
    if {[dict size $lengths] == 0 && $vias == 0} {
      emit unrouted $bus [plain [$net getName]]
    }
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [pin_name $driver]}]
    if {[dict exists $unannotated [plain $driver_name]]} {
      emit unannotated $bus [plain [$net getName]]
    }
    dict for {layer length} $lengths {
      dict incr layer_lengths $layer $length
    }
  }
  emit nets $bus [dict size $bus_nets]
  dict for {layer length} $layer_lengths {
    emit layer $bus $layer [microns $length]
  }

  # Worst slack through the bus's pins
  set pins {}
  foreach name [lsort -unique $through] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      emit missing $bus - $name "pin not in the timing graph"
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    emit slack $bus setup none
    emit slack $bus hold none
    continue
  }
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1 \
                        -sort_by_slack] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path_end pin]]]
      }
    }
    if {$worst eq ""} {
      emit slack $bus $check none
      continue
    }
    emit slack $bus $check [format %.1f [lindex $worst 0]] [lindex $worst 1]
    report_checks -through $pins -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out.$bus.$check.rpt
  }
}
emit end
