# Power of a final netlist in each activity window, typical corner
#
# Environment: POWER_ODB, POWER_SDC, POWER_SPEF, POWER_MACROS (masters of the
# hard macros), POWER_SCOPE (instance path in the VCD), POWER_WINDOWS (pairs of
# window name and VCD file), POWER_REPORT_DIR, and POWER_LIBERTY if set (views
# of hardened partitions, for a top)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Typical libraries of every Vt flavour, and the macros' only view
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(POWER_LIBERTY)]} {
  foreach view $::env(POWER_LIBERTY) {
    read_liberty $view
  }
}

# Routed design
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# One window after the other
# Every VCD holds the same nets, so each read replaces the whole annotation
# of the window before.
foreach {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  puts "POWER window $window"
  report_activity_annotation
  report_power -digits 6
  report_power -digits 6 > $::env(POWER_REPORT_DIR)/$window.power.rpt
  puts "POWER end $window"
}
