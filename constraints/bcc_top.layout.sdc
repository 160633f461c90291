# bcc_top, functional mode for the back-end stages, AXI registers on clk
set axi_clock_generated 0

# AXI port reference
# Sign-off times the AXI ports from the mean of the registers behind the
# divider's gate (clk_axi). On clk, the mean of every register sits 80 to
# 120 ps ahead of them, and hold repair put over 2,300 buffers on the AXI
# inputs for that difference in a trial of the new tree. The ports are
# referenced here to one of the gated registers, which the tree balances
# within 30 ps of each other. Timing is not queried here, since the flow
# reads this file while its timing graph is being rebuilt.
proc axi_register_reference {} {
  set gate [get_pins -of_objects [get_cells -hierarchical *u_axi_gate* -filter "ref_name =~ ICG*"] \
    -filter "direction == output"]
  set queue [list $gate]
  set registers {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [get_nets -quiet -of_objects [lindex $queue $index]]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match {BUF*} [get_property $cell ref_name]]} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no register behind u_axi_gate"
  }
  set names [lsort [lmap pin $registers {get_full_name $pin}]]
  return [list -clock clk -reference_pin [get_pins [lindex $names [expr {[llength $names] / 2}]]]]
}
source [file join [file dirname [info script]] bcc_top.func.sdc]
