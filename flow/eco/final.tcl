source $::env(FLOW_DIR)/backend/load.tcl
source $::env(FLOW_DIR)/eco/eco_procs.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_design eco_3_routed.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Vt swaps that the timing session chose
set resized 0
foreach line [split [string trim [read_file $report_dir/eco_swaps.txt]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    fail "no cell $name or master $master for a swap"
  }
  $inst swapMaster [$db findMaster $master]
  incr resized
}

# Fill again
# Only the sites that the new cells left free are empty, so the fill goes
# there alone. Each Vt flavour has its own implant, so a gap beside an LVT or
# SLVT cell takes a filler of that flavour.
proc filler_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set fillers_before [filler_count]
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement -verbose
set fillers_added [expr {[filler_count] - $fillers_before}]
set unnamed 0
foreach inst [$block getInsts] {
  if {[$block findInst [$inst getName]] eq "NULL"} {
    incr unnamed
  }
}
if {$unnamed > 0} {
  fail "$unnamed instances are not found by their names after the fill"
}
global_connect
check_supply_pins

# Database, netlist and DEF, ahead of extraction, which drops the router's
# patches from the block
write_stage final.odb
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_def $build_dir/final.def
write_sdc -no_timestamp $build_dir/final.sdc

# Parasitics, one set of rules for every corner
file mkdir $build_dir/parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build_dir/parasitics/$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/parasitics/$corner.spef
}

# Reports
timing_summary eco_final $corners
write_timing_reports eco_final $corners
set touched {}
foreach name [split [string trim [read_file $report_dir/eco_nets.txt]] \n] {
  lappend touched [$block findNet $name]
}
report_touched eco_final $touched
report_design_area
sta::redirect_file_begin $report_dir/eco_final.cells.rpt
report_cell_usage
sta::redirect_file_end

set removed [lindex [read_file $report_dir/eco_fill.txt] 1]
puts "eco: $resized cells resized, $removed filler cells removed and $fillers_added added"
set fh [open $report_dir/eco_fill.txt a]
puts $fh "added $fillers_added"
close $fh
