# Clock skew swaps on the routed partition
# The fixed-depth tree is balanced with placement wires, and routing spread
# its registers' arrivals from 216.6 to 290.4 ps at SS (run r6), against a
# skew limit of 60 ps. Each leaf driver whose registers lie outside a band
# around the registers' mean goes one flavour faster or slower, and then the
# cells above it while all their leaves lean the same way. A swap keeps the
# footprint and every wire.

set skew_band [expr {$::env(CLOCK_SKEW_BAND_PS)}]
set clock_faster {R L L SL}
set clock_slower {SL L L R}

# A slower flavour also softens the cell's edge. The clean build's r7 took a
# leaf to 81.5 ps at SS and 73.8 ps at TT on two registers, against
# sign-off's 60 ps at TT, so a swap that leaves any pin it drives above the
# guard at SS is taken back and the cell above is tried instead.
set slew_guard [expr {$::env(CLOCK_SLEW_GUARD_PS)}]

proc worst_load_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_input_of {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Leaf drivers with their sinks' earliest and latest arrival, and the mean
proc leaf_groups {sinks} {
  set groups [dict create]
  set sum 0.0
  foreach iterm $sinks {
    set arrival [pin_arrival $iterm]
    set sum [expr {$sum + $arrival}]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[dict exists $groups $driver]} {
      lassign [dict get $groups $driver] low high
      dict set groups $driver [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set groups $driver [list $arrival $arrival]
    }
  }
  return [list $groups [expr {$sum / [llength $sinks]}]]
}

set sinks [clock_sinks]

# Soft edges first
# A leaf whose routed wire came out long can miss the edge before any swap
# (r7: clock_leaf_325, 81.5 ps at SS on seven registers), so each leaf driver
# over the guard goes SLVT, and the balance below then counts it as it is.
set edge_swaps 0
foreach iterm $sinks {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[worst_load_slew $driver] > $slew_guard && [swap_flavour $driver SL]} {
    incr edge_swaps
  }
}
puts "eco: $edge_swaps clock leaf drivers swapped to SLVT for their edge"

set skew_swaps 0
set slew_refusals 0
set swapped_cells [dict create]
for {set round 0} {$round < 4} {incr round} {
  lassign [leaf_groups $sinks] groups mean
  set arrivals [concat {*}[dict values $groups]]
  set line [format "clock round %d: registers %.1f to %.1f ps, mean %.1f ps" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

  # Each leaf's lean, then each cell above its leaves, up to the first shared by both leans
  set lean [dict create]
  dict for {driver span} $groups {
    lassign $span low high
    set direction ""
    if {$high > $mean + $skew_band && $low > $mean - $skew_band} {
      set direction faster
    } elseif {$low < $mean - $skew_band && $high < $mean + $skew_band} {
      set direction slower
    }
    set cell $driver
    while {$cell ne "NULL" && $direction ne ""} {
      if {[dict exists $lean $cell] && [dict get $lean $cell] ne $direction} {
        dict set lean $cell mixed
      } elseif {![dict exists $lean $cell]} {
        dict set lean $cell $direction
      }
      set input [clock_input_of $cell]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set cell [[[$input getNet] getFirstOutput] getInst]
    }
    if {$direction eq ""} {
      set cell $driver
      while {$cell ne "NULL"} {
        dict set lean $cell mixed
        set input [clock_input_of $cell]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
          break
        }
        set cell [[[$input getNet] getFirstOutput] getInst]
      }
    }
  }

  # One swap a chain and round, nearest the registers first
  set swapped 0
  dict for {driver span} $groups {
    set cell $driver
    while {$cell ne "NULL" && [dict exists $lean $cell] && [dict get $lean $cell] ne "mixed"} {
      set direction [dict get $lean $cell]
      set table [expr {$direction eq "faster" ? $clock_faster : $clock_slower}]
      set before [[$cell getMaster] getName]
      if {![dict exists $swapped_cells $cell] && [regexp {_ASAP7_75t_(R|L|SL)$} $before -> flavour]
          && [dict exists $table $flavour] && [swap_flavour $cell [dict get $table $flavour]]} {
        if {[worst_load_slew $cell] > $slew_guard} {
          $cell swapMaster [[ord::get_db] findMaster $before]
          dict set swapped_cells $cell refused
          incr slew_refusals
        } else {
          dict set swapped_cells $cell $direction
          incr swapped
          break
        }
      }
      set input [clock_input_of $cell]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set cell [[[$input getNet] getFirstOutput] getInst]
    }
  }
  puts "eco: $line, $swapped clock cells swapped"
  incr skew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
lassign [leaf_groups $sinks] groups mean
set arrivals [concat {*}[dict values $groups]]
puts [format "eco: %d clock cells swapped for skew, %d taken back for slew, registers now %.1f to %.1f ps, mean %.1f ps" \
  $skew_swaps $slew_refusals [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
