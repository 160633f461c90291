# bcc_top constraints, shared by the flow and the sign-off modes (ps, fF)
#
# bcc_top.func.sdc and bcc_top.shift.sdc set constraint_mode and hold scan_en
# and test_mode. Read alone, this file times the functional clocks with both
# left free.

if {![info exists constraint_mode]} {
  set constraint_mode flow
}
if {![info exists axi_clock_generated]} {
  set axi_clock_generated 1
}

# Core clock
set clock_period [expr {$constraint_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clock_period [get_ports clk]

# AXI clock
set axi_gate [get_pins -of_objects [get_cells -hierarchical *u_axi_gate* -filter "ref_name =~ ICG*"] \
  -filter "direction == output"]
if {[llength $axi_gate] != 1} {
  error "expected one clock gate output for clk_axi in u_axi_gate, found [llength $axi_gate]"
}
if {!$axi_clock_generated} {
  # The back-end stages time the AXI registers on clk itself, through their
  # gate. With two corners in one session, OpenSTA gives a generated clock the
  # slow corner's latency at the fast one too, and hold repair then chased
  # 400 ps of misses that no single-corner analysis shows. Every check of the
  # sign-off modes is kept, or made stricter at twice the AXI rate.
} elseif {$constraint_mode eq "shift"} {
  # In shift test_mode opens the divider's gate, so clk_axi follows clk and
  # every chain shifts at the same 10 ns.
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 3} $axi_gate
} else {
  # The divider's gate passes clk in every second cycle, the one after
  # axi_clken was high, so clk_axi is high in the first half of every second
  # clk cycle.
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$constraint_mode eq "func"} {
  # Functional mode holds the scan muxes, the clock gates and the divider in
  # their normal state.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode runs the divider from axi_clken.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$constraint_mode eq "shift"} {
  # Shift mode selects every scan input and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the divider, see clk_axi above.
  set_case_analysis 1 [get_ports test_mode]
}

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI port reference of the back-end modes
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
  # Dummy loads of the tree builder leave outputs without a net
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set driver [lindex $queue $index]
    if {$driver in {"" NULL} || [sta::Pin_net $driver] in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match {BUF*} [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no register behind u_axi_gate"
  }
  set ranked [lsort -index 0 [lmap pin $registers {list [get_full_name $pin] $pin}]]
  return [list -clock clk -reference_pin [lindex $ranked [expr {[llength $ranked] / 2}] 1]]
}
set outside [at_mean_arrival clk]
if {$axi_clock_generated} {
  set axi_outside [at_mean_arrival clk_axi]
} else {
  set axi_outside [axi_register_reference]
}
set axi_budget [expr {$axi_clock_generated ? 900 : 450}]

# Fabric feed
set feed_inputs [get_ports {feed_valid* feed_data* feed_sof* feed_eol*}]
set_input_delay {*}$outside -max 450 $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs
set_output_delay {*}$outside -max 450 [get_ports feed_ready*]
set_output_delay {*}$outside -min 0 [get_ports feed_ready*]

# Laser driver interface
set driver_outputs [get_ports {drv_valid* drv_sol* drv_sof* drv_sample*}]
set_output_delay {*}$outside -max 400 $driver_outputs
set_output_delay {*}$outside -min 0 $driver_outputs

# AXI clock phase
# axi_clken comes from a flop of the system clock controller on clk. The gate
# sits at the root of the tree, ahead of the registers' mean arrival, so it
# gets 400 ps where a data input would get more.
set_input_delay {*}$outside -max 400 [get_ports axi_clken]
set_input_delay {*}$outside -min 0 [get_ports axi_clken]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Asynchronous inputs
set async_inputs [get_ports {mirror_hsync mirror_vsync rst_n axi_aresetn}]
# The mirror syncs and both resets enter two-flop synchronisers at any time.
# A one-cycle bound keeps their wires short, so that the first stage sees
# almost the whole cycle to settle.
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# Those synchronisers take the inputs at any phase, so there is no hold check.
set_false_path -hold -from $async_inputs

# Scan enable and chains
# scan_en changes only between shift and capture, so it gets most of the cycle
# for its buffer tree. The sign-off modes hold it and test_mode by case
# analysis.
set_input_delay {*}$outside -max [expr {0.1 * $clock_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
# The tester gets a quarter of the cycle on each side. Chains 0 to 7 cross the
# top unregistered on their way to and from the partitions.
set tester_share [expr {0.25 * $clock_period}]
set_input_delay {*}$outside -max $tester_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $tester_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
