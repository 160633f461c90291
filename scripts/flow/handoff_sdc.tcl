# Hand-off SDC of one level and mode, written from the level's final database

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source scripts/checks/clock_network.tcl
set_thread_count $flow_threads

# Every corner with its parasitics
set corners {slow typical fast}
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
  }
}
read_parasitics

# Mode constraints on the built tree
# With every corner loaded, at_mean_arrival picks the reference register that
# lies nearest the mean at all three, so one file serves every corner.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# The SDC's port loads reach the reduced nets only once the parasitics are
# read again.
read_parasitics

# Clock gates held open by shift
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which would leave the registers behind it unclocked and clk_axi
# without its source latency. As in the flat timing check, those enables are
# held at 0 in the written SDC, so that each gate follows its free functional
# enable, which a timer treats as open. The constraints are then read again,
# so that the port budgets count from the mean over every register.
set opened [open_held_gates]
puts "handoff: $opened held clock gate enables set to 0"
if {$opened > 0} {
  read_constraints $::env(HANDOFF_MODE_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"

# Boundary paths of the ports named, worst of each corner
if {$::env(HANDOFF_PORTS) eq ""} {
  exit
}
set ports [get_ports $::env(HANDOFF_PORTS)]
set report $::env(HANDOFF_PORT_REPORT)
close [open $report w]
foreach corner $corners {
  foreach side {max min} {
    set handle [open $report a]
    puts $handle "# $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]\n"
    close $handle
    report_checks -scenes $corner -path_delay $side -to $ports -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $report
  }
}
puts "handoff: wrote $report"
