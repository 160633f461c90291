source $::env(FLOW_DIR)/backend/load.tcl

set corners {slow fast}
set sdc $::env(MODE_SDC)
set ::clock_tree_built 1
load_design 5_4_hold.odb $sdc $corners
set_propagated_clock [all_clocks]

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to routed M1. Each Vt flavour has its own implant, so a gap beside
# an LVT or SLVT cell needs a filler of that flavour.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# Supplies of every cell added since the grid
global_connect
check_supply_pins

# Database, netlist and DEF, ahead of extraction, which drops the router's
# patches from the block
write_stage final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_def $build_dir/final.def
write_sdc -no_timestamp $build_dir/final.sdc

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same RC.
set rules $platform_dir/rcx_patterns.rules
file mkdir $build_dir/parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {slow typical fast} {
  write_spef $build_dir/parasitics/$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/parasitics/$corner.spef
}

# Reports
timing_summary 6_final $corners
write_timing_reports 6_final $corners
report_design_area
sta::redirect_file_begin $report_dir/6_final.cells.rpt
report_cell_usage
sta::redirect_file_end
