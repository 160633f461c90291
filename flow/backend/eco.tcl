source $::env(FLOW_DIR)/backend/load.tcl

# Post-route ECO
# Hold and slew misses that show only with extracted wires, and input ports
# that still meet logic directly, are mended on the routed database. Vt swaps
# come first, since they keep every footprint and wire. What they leave is
# repaired with new cells, and the level is then routed again.

set corners {slow typical fast}
set ::clock_tree_built 1
load_design 5_3_named.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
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

# Data cells on paths within the hold margin go one flavour slower, one cell a
# path and round, nearest the endpoint first.
set swap_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 5}]
set slower {SL L L R}
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $swap_margin -sort_by_slack] {
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [regexp {^(SDF|DFF|ICG|fakeram)} [get_property $cell ref_name]]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
      if {[info exists flavour] && $flavour ne "R" && [swap_flavour $inst [dict get $slower $flavour]]} {
        incr swapped
        unset flavour
        break
      }
      unset -nocomplain flavour
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "eco: $hold_swaps data cells swapped slower for hold"
timing_summary 5_3_swapped $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_before.electrical.rpt

# What is left to mend
set hold_misses 0
foreach corner $corners {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    incr hold_misses
  }
}
set electrical_misses [regexp -all {VIOLATED} [read_file $report_dir/5_3_before.electrical.rpt]]
set bare_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_inputs [$bterm getName]
      break
    }
  }
}
puts "eco: hold misses at $hold_misses corners, $electrical_misses electrical misses,\
  [llength $bare_inputs] inputs without a buffer"
if {$hold_misses == 0 && $electrical_misses == 0 && [llength $bare_inputs] == 0} {
  puts "eco: nothing left to mend by new cells"
  write_stage 5_3_eco.odb
  exit 0
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Repairs
set inputs_before [llength [$block getInsts]]
buffer_ports -inputs
puts "eco: [expr {[llength [$block getInsts]] - $inputs_before}] input buffers"
repair_design -slew_margin 20
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 10}]
repair_timing -hold -hold_margin $hold_margin -verbose

# New and resized cells legalised around the others
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again, whole
# An incremental global route in a fresh session lost the connectivity of
# repaired nets (GRT checkConnectivity), and the detailed router rips up every
# net in its first pass anyway, so the ECO routes the whole level again from
# new guides. Layer adjustments as in the global-route stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_top [lindex $route_layers 1]
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20} {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= \
      [[[ord::get_db_tech] findLayer $route_top] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route -congestion_report_file $report_dir/5_3_congestion.rpt -allow_congestion
detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/5_3_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1
}
set drc_count [llength [regexp -all -inline -line {^violation type} [read_file $report_dir/5_3_route_drc.rpt]]]
puts "route: $drc_count router violations after the ECO"
if {$drc_count > 0} {
  fail "the ECO leaves $drc_count router violations (see 5_3_route_drc.rpt)"
}

# Timing after the ECO, extracted again
write_stage 5_3_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
timing_summary 5_3_eco $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco.electrical.rpt
