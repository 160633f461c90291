source $::env(FLOW_DIR)/backend/load.tcl

# Post-route hold buffers
# Hold misses that the Vt swaps of the ECO stage leave (run s4: a scan input
# short by 0.5 ps at the fast corner, whose path was RVT already) take new
# buffers ahead of the endpoint, where its setup slack allows them. Only the
# nets that the buffers touch lose their wires and are routed again, so the
# rest of the layout keeps its routes.

set corners {slow typical fast}
set ::clock_tree_built 1
load_design 5_3_eco.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco/routed.spef
}
timing_summary 5_4_before $corners

# Endpoints within the margin
# Each RVT BUFx2 adds about 10 ps at the fast corner and 25 ps at the slow
# one. An endpoint takes buffers only where its setup slack keeps the guard
# after them.
set hold_margin [expr {[info exists ::env(ECO_BUFFER_MARGIN_PS)] ? $::env(ECO_BUFFER_MARGIN_PS) : 8}]
set fast_step 10.0
set slow_step 25.0
set setup_guard 15.0
# Endpoints first, since a timing update frees the paths
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin -sort_by_slack] {
  set end_pin [get_property $path_end endpoint]
  if {![get_property $end_pin is_port]} {
    lappend misses [list [get_full_name $end_pin] [get_property $path_end slack]]
  }
}
set plan {}
set refused 0
foreach miss $misses {
  lassign $miss pin_name slack
  set count [expr {int(ceil(($hold_margin - $slack) / $fast_step))}]
  set setup_slack [get_property [get_pins $pin_name] slack_max]
  if {$setup_slack eq "" || $setup_slack - $count * $slow_step < $setup_guard} {
    puts "eco: no hold buffer at $pin_name, setup slack $setup_slack ps"
    incr refused
    continue
  }
  lappend plan [list $pin_name $count]
}
puts "eco: [llength $plan] endpoints take hold buffers, $refused refused for setup"

# A level may keep its routes instead
if {[info exists ::env(ECO_HOLD_BUFFERS)] && !$::env(ECO_HOLD_BUFFERS) && [llength $plan] > 0} {
  puts "eco: hold buffers are off for this level, [llength $plan] endpoints left as they are"
  set plan {}
}

file delete -force $build_dir/5_4_hold.odb $build_dir/5_4_buffered.odb $report_dir/5_4_buffers.txt $report_dir/5_4_stuck_nets.txt
if {[llength $plan] == 0} {
  write_stage 5_4_hold.odb
  exit
}

# Buffers, placed beside the endpoint
# Each buffer keeps two free sites on either side. A buffer that abuts a
# routed cell can cover the only access point of that cell's pin, and the
# router then stops on a pin whose net it was not asked to route (DRT-1231,
# runs r4 and r5a).
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
# insert_buffer appends a number to the names it is given, so the new net is
# read from the endpoint.
set touched {}
set buffers {}
set added 0
foreach entry $plan {
  lassign $entry pin_name count
  set end_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set end_iterm [$end_inst findITerm [lindex [split $pin_name /] end]]
  lassign [$end_inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    lappend touched [[$end_iterm getNet] getName]
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    lappend touched [[$end_iterm getNet] getName]
    lappend buffers [[[$end_iterm getNet] getFirstOutput] getInst]
  }
}
set buffer_names {}
foreach buffer $buffers {
  lappend buffer_names [$buffer getName]
}
set_placement_padding -instances [get_cells $buffer_names] -left 2 -right 2
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
# The touched nets, and every net on a cell beside a new buffer, within 1 um
# of its padded box in its row and the two rows it abuts.
set reach [ord::microns_to_dbu 1.2]
set reroute [lsort -unique $touched]
foreach buffer $buffers {
  set box [$buffer getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [$box yMin]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [$box yMax]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend reroute [$net getName]
      }
    }
  }
}
set reroute [lsort -unique $reroute]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name after the hold buffers"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $reroute] nets routed again, [llength [lsort -unique $touched]] of them touched by the buffers"
global_route -end_incremental

# The detailed route runs in sessions of its own (eco_hold_route.tcl), since a
# router that stopped once keeps its state: in the same session, the second
# attempt after a stop on DRT-1231 ended with 317 violations.
set fh [open $report_dir/5_4_buffers.txt w]
puts $fh "buffers $added endpoints [llength $plan] rerouted [llength $reroute]"
foreach name $buffer_names {
  puts $fh $name
}
close $fh
write_stage 5_4_buffered.odb
