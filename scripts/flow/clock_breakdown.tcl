# Clock arrival of a routed level by branch kind, one corner a session

source $::env(FLOW_DIR)/backend/load.tcl

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
# Parasitics from the SPEF, or estimated from placement before routing
foreach path [list $database $::env(MODE_SDC) {*}[expr {$spef eq "placement" ? {} : [list $spef]}]] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

load_corners [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  setup_rc
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set block [ord::get_db_block]

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no clock arrival at $name"
  }
  return $value
}

# Port registers
# A register is a port register when a data input port reaches it, or it
# reaches a data output port, through logic only. Held test inputs are left out.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}]
}

set port_registers [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk scan_en test_mode} || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}
array set seen {}
for {set index 0} {$index < [llength $forward]} {incr index} {
  set net [lindex $forward $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![string match ICG* [[$inst getMaster] getName]] && ![info exists seen([$inst getName])]} {
      set seen([$inst getName]) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
array unset seen
array set seen {}
for {set index 0} {$index < [llength $backward]} {incr index} {
  set driver [[lindex $backward $index] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [info exists seen([$inst getName])]} {
    continue
  }
  set seen([$inst getName]) 1
  if {[is_register $inst]} {
    dict set port_registers [$inst getName] 1
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend backward [$input getNet]
    }
  }
}

# Clock path of a sink, back to the port
# Each step is a cell (its output pin) and the wire into the next pin.
proc clock_path {iterm} {
  set steps {}
  set pin $iterm
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "[[$pin getInst] getName] has an open clock pin"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend steps [list port 0.0 [arrival $pin]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set wire [expr {[arrival $pin] - [arrival $driver]}]
    set input [$inst findITerm A]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      fail "clock path through $master at [$inst getName]"
    }
    set cell [expr {[arrival $driver] - [arrival $input]}]
    lappend steps [list $master $cell $wire [$inst getName]]
    set pin $input
  }
  return $steps
}

# Sinks by kind
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sink [$inst findITerm clk]
    set kind sram
  } else {
    set sink [$inst findITerm CLK]
    if {$sink eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    if {[dict exists $port_registers [$inst getName]]} {
      set kind port
    } else {
      set kind ungated
    }
  }
  if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
    continue
  }
  set steps [clock_path $sink]
  set gates 0
  set cells 0.0
  set wires 0.0
  foreach step $steps {
    lassign $step master cell wire
    if {[string match ICG* $master]} {
      incr gates
    }
    set cells [expr {$cells + $cell}]
    set wires [expr {$wires + $wire}]
  }
  if {$kind eq "ungated" && $gates > 0} {
    set kind gated$gates
  } elseif {$kind eq "port"} {
    set kind port_g$gates
  }
  set first_gate -
  foreach step [lreverse $steps] {
    if {[string match ICG* [lindex $step 0]]} {
      set first_gate [lindex $step 3]
      break
    }
  }
  set chain [join [lreverse [lmap step [lrange $steps 0 end-1] {lindex [split [lindex $step 0] _] 0}]] >]
  lappend rows [list [$inst getName] $kind [arrival $sink] [expr {[llength $steps] - 1}] $gates $cells $wires $chain $first_gate]
}

set fh [open $::env(CLOCK_TABLE) w]
puts $fh "instance\tkind\tarrival_ps\tstages\tgates\tcell_ps\twire_ps\tpath\tfirst_gate"
foreach row $rows {
  puts $fh [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
}
close $fh
puts "clock_breakdown: [llength $rows] sinks, [dict size $port_registers] port registers"
