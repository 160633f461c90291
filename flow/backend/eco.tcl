source $::env(FLOW_DIR)/backend/load.tcl

# Post-route ECO
# Hold and slew misses that show only with extracted wires, and input ports
# that still meet logic directly, are mended on the routed database. Cells
# already placed stay where they are, and only the nets whose pins changed or
# moved are routed again.

set corners {slow fast}
set ::clock_tree_built 1
load_design 5_2_route.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Clock buffers added by name from escaped instance names carry backslashes,
# which the SPEF reader rejects, so those names are made plain.
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  if {[string first "\\" $name] >= 0 && [string match clkbuf_* $name]} {
    $object rename [regsub -all {[^A-Za-z0-9_]+} $name _]
  }
}

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/routed.spef
}
timing_summary 5_3_before $corners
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
  puts "eco: nothing to mend"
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
timing_summary 5_3_eco $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco.electrical.rpt
write_stage 5_3_eco.odb
