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

if {[llength $plan] == 0} {
  write_stage 5_4_hold.odb
  exit
}

# Buffers, placed beside the endpoint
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
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
# The touched nets, and every net on a cell beside a new buffer: a new cell
# can take the access points of its neighbours' pins, and the router then
# stops on a net that it did not reroute (DRT-1231, run r4). Neighbours are
# the cells within 1 um in the buffer's row and the two rows it abuts.
set reach [ord::microns_to_dbu 1.0]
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

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name after the hold buffers"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $reroute
puts "eco: [llength $reroute] nets routed again, [llength [lsort -unique $touched]] of them touched by the buffers"
global_route -end_incremental

# Detailed route, again on a pin without access point
# A stop on DRT-1231 names the pin. Its net loses its wires as well, and the
# router starts again, at most four times. Its log goes to a file of its
# own, where a recovered stop does not read as the stage's error.
for {set attempt 1} {1} {incr attempt} {
  set route_log $report_dir/5_4_route_$attempt.log
  # tee splits its command into words without substitution, so it gets a list
  set status [catch {tee -file $route_log -quiet [list detailed_route -output_drc $report_dir/5_4_route_drc.rpt \
                       -verbose 1]} message]
  set text [read_file $route_log]
  set stuck [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  regsub -all -line {^\[ERROR } $text {[router stop } text
  puts $text
  if {!$status} {
    break
  }
  if {$message ne "DRT-1231" || [llength $stuck] == 0 || $attempt == 4} {
    fail "detailed route of the hold buffers stopped: $message"
  }
  set names {}
  foreach {line pin} $stuck {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      fail "no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend names [$net getName]
  }
  puts "eco: route attempt $attempt stopped on [llength $names] pins without access point, their nets lose their wires too"
  destroy_wires [lsort -unique $names]
}
set drc_count [llength [regexp -all -inline -line {^violation type} [read_file $report_dir/5_4_route_drc.rpt]]]
puts "eco: $added hold buffers at [llength $plan] endpoints, $drc_count router violations after the reroute"
if {$drc_count > 0} {
  fail "$drc_count router violations after the hold buffers"
}
write_stage 5_4_hold.odb
