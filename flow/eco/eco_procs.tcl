# Procedures shared by the layout ECO's sessions

# RTL name of a register: its instance name without escapes and without the
# suffix that synthesis appends after a dollar sign
proc register_name {name} {
  return [lindex [split [string map {\\ {}} $name] \$] 0]
}

proc register {name} {
  if {![info exists ::registers($name)]} {
    fail "no register $name in the released partition"
  }
  return $::registers($name)
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# A gate driving a new net, both named after the signal
proc add_gate {signal master inputs} {
  global block db primary_vt
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$primary_vt] u_eco_$signal]
  if {$inst eq "NULL"} {
    fail "could not add u_eco_$signal ($master)"
  }
  foreach {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  set output [odb::dbNet_create $block eco_$signal]
  connect_pin $inst Y $output
  lappend ::added_cells $inst
  set ::cell_group([$inst getName]) $::group
  return $output
}

# A reset gate: the register's next value on A, rst_n on B once the tree
# point nearest to the gate's target is known
proc add_reset_gate {signal input} {
  set output [add_gate $signal AND2x2 [list A $input]]
  lappend ::reset_gates [[$output getFirstOutput] getInst]
  return $output
}

# A scan flip-flop named as the patched synthesis names the register
proc add_register {name} {
  global block db primary_vt synth_registers
  set synth_name [string map {[ \\[ ] \\]} [lindex [dict get $synth_registers $name] 0]]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$primary_vt] $synth_name]
  if {$inst eq "NULL"} {
    fail "could not add the register $name"
  }
  set state [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9]+} $name _]_qn]
  connect_pin $inst QN $state
  set ::new_registers($name) $inst
  lappend ::added_cells $inst
  set ::cell_group([$inst getName]) $::group
  return $inst
}

# Place of a cell: a new cell's target, a placed cell's centre
proc target {inst} {
  if {[info exists ::targets([$inst getName])]} {
    return $::targets([$inst getName])
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that a cell joins: the drivers of its inputs and the loads of its
# outputs, on signal nets
proc joined_cells {inst} {
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend joined [$load getInst]
        }
      }
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
      lappend joined [$driver getInst]
    }
  }
  return $joined
}

proc place_targets {rounds} {
  global block added_cells
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    foreach inst $added_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach other [joined_cells $inst] {
        if {[lsearch -exact $added_cells $other] >= 0 && ![info exists ::targets([$other getName])]} {
          continue
        }
        lassign [target $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      # A flop leans on its clock leaf as much as on all its data together
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && $count > 0} {
        lassign [target [[[$clock getNet] getFirstOutput] getInst]] x y
        incr sum_x [expr {$count * $x}]
        incr sum_y [expr {$count * $y}]
        incr count $count
      }
      if {$count > 0} {
        dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    dict for {name place} $next {
      set ::targets($name) $place
    }
  }
  foreach inst $added_cells {
    if {![info exists ::targets([$inst getName])]} {
      fail "[$inst getName] joins no placed cell"
    }
  }
}

# Each new cell stands centred on its target, not yet legal, for the placement
# session, whose incremental global route wants every cell placed from its start
proc place_at_targets {} {
  foreach inst $::added_cells {
    lassign [target $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Clock tree leaves: the nets on the clock pins of the scan flip-flops
proc clock_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

# The cells from a leaf up to the clock port: each gate by its enable net,
# each buffer or inverter by its kind
proc clock_branch {net} {
  set key [$net getName]
  if {[info exists ::branches($key)]} {
    return $::branches($key)
  }
  set kinds {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend kinds "gate [[[$inst findITerm ENA] getNet] getName]"
      set net [[$inst findITerm CLK] getNet]
    } else {
      lappend kinds [expr {[string match *INV* $master] ? "inverter" : "buffer"}]
      set net [[$inst findITerm A] getNet]
    }
  }
  set ::branches($key) $kinds
  return $kinds
}

proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# Points of the rst_n tree, each net with its driver's place; an inverter pair
# gives rst_n again
proc reset_tree {} {
  set port_net [[$::block findBTerm rst_n] getNet]
  set queue [list [list $port_net 0]]
  set points {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set flipped [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend queue [list $output $flipped]
      if {!$flipped} {
        lassign [$inst getLocation] x y
        lappend points [list $output $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    fail "no buffered point of rst_n"
  }
  return $points
}

# Worst setup at the slow corner and hold at the fast one through each net's
# driver, written per net and summed up in one line
proc through_slack {pin scene side} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_touched {stage nets} {
  set setup_worst ""
  set hold_worst ""
  set lines {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set setup [through_slack $pin slow max]
    set hold [through_slack $pin fast min]
    set label [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend lines [format "%-48s %8s %8s" $label \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
    if {$setup ne "" && ($setup_worst eq "" || $setup < $setup_worst)} {
      set setup_worst $setup
    }
    if {$hold ne "" && ($hold_worst eq "" || $hold < $hold_worst)} {
      set hold_worst $hold
    }
  }
  set fh [open $::report_dir/$stage.touched.txt w]
  puts $fh "Worst path through each touched net's driver, ps: setup at the slow corner, hold at the fast one"
  puts $fh [format "%-48s %8s %8s" driver setup hold]
  puts $fh [join $lines \n]
  close $fh
  puts [format "eco: %s touched paths over %d nets, setup_worst_ps %.1f at slow, hold_worst_ps %.1f at fast" \
    $stage [llength $lines] $setup_worst $hold_worst]
  return [list $setup_worst $hold_worst]
}

proc write_new_cells {path} {
  set fh [open $path w]
  foreach inst $::added_cells {
    lassign [target $inst] x y
    puts $fh [format "%-36s %-24s %-16s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      $::cell_group([$inst getName]) [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $fh
}
