source $::env(FLOW_DIR)/backend/load.tcl

# Post-route ECO
# Hold and slew misses that show only with extracted wires are mended on the
# routed database by Vt swaps, which keep every footprint and wire. New cells
# were tried here too, with the whole level routed again after them, and the
# top then lost 97 ps of setup to the new wires (run t4), since a new route
# moves every net, clock nets too. Misses that swaps can't mend are reported
# and left for the flow's earlier stages.

set corners {slow typical fast}
set ::clock_tree_built 1
load_design 5_3_named.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $build_dir/eco
foreach corner $corners {
  read_spef -corner $corner $eco_dir/routed.spef
}
timing_summary 5_3_before $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_before.electrical.rpt

# Vt swaps
proc swap_flavour {inst flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem current]} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$current eq $flavour || $master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Clock skew first, so that the data swaps below see the final clock
if {[info exists ::env(CLOCK_SKEW_BAND_PS)]} {
  source $::env(FLOW_DIR)/backend/clock_skew.tcl
  reread_constraints $::env(MODE_SDC)
}

# Drivers of nets over a slew or capacitance limit go SLVT
set slew_swaps 0
foreach line [split [read_file $report_dir/5_3_before.electrical.rpt] \n] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    fail "no pin $pin_name from the electrical report"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr slew_swaps [swap_flavour [sta::sta_to_db_inst [get_cells -of_objects $driver]] SL]
  }
}
puts "eco: $slew_swaps drivers swapped to SLVT for slew"

# Setup swaps
# Cells on paths within the setup margin go one flavour faster, one cell a
# path and round, where the hold slack through the cell stays above the hold
# guard. Run r3's position inputs missed setup by 15 ps at sign-off behind
# strings of RVT hold buffers that the flow's own extraction read within 1 ps.
proc slack_through {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [regexp {^(SDF|DFF|ICG|fakeram)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 25}]
set hold_guard 10.0
set faster {R L L SL}
set setup_swaps 0
set hold_refusals 0
for {set round 0} {$round < 6} {incr round} {
  # Candidates of every path first, since a timing update frees the paths
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
    lappend candidates [path_cells $path_end]
  }
  set swapped 0
  foreach cells $candidates {
    foreach inst $cells {
      set before [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(R|L)$} $before -> flavour] || ![swap_flavour $inst [dict get $faster $flavour]]} {
        continue
      }
      if {[slack_through $inst min] < $hold_guard} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        incr hold_refusals
        continue
      }
      incr swapped
      break
    }
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "eco: $setup_swaps cells swapped faster for setup, $hold_refusals taken back for hold"

# Data cells on paths within the hold margin go one flavour slower, one cell a
# path and round, nearest the endpoint first. A swap that leaves a path
# through the cell within the setup guard is taken back. The margin is 12 ps,
# since this session's extraction read hold up to 9 ps better than sign-off's
# (runs r3 and s4).
set swap_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 12}]
set setup_guard 10.0
set slower {SL L L R}
set hold_swaps 0
set setup_refusals 0
for {set round 0} {$round < 6} {incr round} {
  # Candidates of every path first, since a timing update frees the paths
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $swap_margin -sort_by_slack] {
    lappend candidates [lreverse [path_cells $path_end]]
  }

  set swapped 0
  foreach cells $candidates {
    foreach inst $cells {
      set before [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|SL)$} $before -> flavour] || ![swap_flavour $inst [dict get $slower $flavour]]} {
        continue
      }
      if {[slack_through $inst max] < $setup_guard} {
        $inst swapMaster [[ord::get_db] findMaster $before]
        incr setup_refusals
        continue
      }
      incr swapped
      break
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "eco: $setup_refusals swaps taken back for setup"
puts "eco: $hold_swaps data cells swapped slower for hold"

# What is left
timing_summary 5_3_eco $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco.electrical.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 -scenes fast \
  > $report_dir/5_3_eco.fast.hold.rpt
set hold_misses 0
foreach corner $corners {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    incr hold_misses
  }
}
set electrical_misses [regexp -all {VIOLATED} [read_file $report_dir/5_3_eco.electrical.rpt]]
puts "eco: left hold misses at $hold_misses corners and $electrical_misses electrical misses"
write_stage 5_3_eco.odb
