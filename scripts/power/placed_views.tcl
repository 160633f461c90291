# Netlist, constraints and estimated parasitics of a clocked database, laid
# out as a final build, so that the idle-power check can run before routing
#
# Environment: FLOW_DIR, LEVEL, LEVEL_MACROS, BUILD_DIR (holds 4_cts.odb),
# MODE_SDC, ESTIMATE_DIR

source $::env(FLOW_DIR)/backend/load.tcl

set ::clock_tree_built 1
load_design 4_cts.odb $::env(MODE_SDC) typical
set_propagated_clock [all_clocks]

set out $::env(ESTIMATE_DIR)
file mkdir $out/parasitics

# Placement parasitics stand in for extraction
# The SPEF writer escapes the underscores of the SRAM clock buffers' names
# (clkbuf_u_ring_u_line\_0\__...), which no reader takes, so they are
# written back plain.
estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef
set source [open $out/parasitics/estimated.spef]
set target [open $out/parasitics/typical.spef w]
while {[gets $source line] >= 0} {
  puts $target [string map {\\_ _} $line]
}
close $source
close $target

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $out/final.odb
write_verilog -remove_cells $physical_only $out/final.v
write_sdc -no_timestamp $out/final.sdc
