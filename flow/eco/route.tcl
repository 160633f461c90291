source $::env(FLOW_DIR)/backend/load.tcl

# Detailed route of the touched nets, one attempt a session
# Each attempt starts from eco_2_placed.odb. Nets named in eco_stuck_nets.txt,
# whose pins an earlier attempt found without access point (DRT-1231) or left
# in a violation, lose their wires as well, since a router that stopped once
# keeps its state and a second attempt in the same session does not recover.
# Exit code 3 asks for another attempt.

set corners {slow fast}
set ::clock_tree_built 1
load_design eco_2_placed.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE_ATTEMPT)
set stuck_file $report_dir/eco_stuck_nets.txt
if {$attempt == 1} {
  file delete -force $stuck_file
}

proc net_of_pin {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc add_stuck {file names} {
  set known [split [string trim [read_file $file]] \n]
  set fh [open $file w]
  puts $fh [join [lsort -unique [concat $known $names]] \n]
  close $fh
}

# Wires of the nets that earlier attempts named
set stuck [lsort -unique [split [string trim [read_file $stuck_file]] \n]]
set destroyed 0
foreach name $stuck {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name among the stuck nets"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: route attempt $attempt, $destroyed more nets without wires from earlier attempts"

set route_log $report_dir/eco_route_$attempt.log
set drc_report $report_dir/eco_route_drc.rpt
file delete -force $drc_report
# tee splits its command into words without substitution, so it gets a list
set status [catch {tee -file $route_log -quiet [list detailed_route -output_drc $drc_report -verbose 1]} message]
set text [read_file $route_log]
set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
regsub -all -line {^\[ERROR } $text {[router stop } text
puts $text

if {$status} {
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    fail "detailed route of the ECO stopped: $message"
  }
  set names {}
  foreach {line pin} $pins {
    set name [net_of_pin $block $pin]
    if {$name eq ""} {
      fail "no net on the pin $pin"
    }
    lappend names $name
  }
  add_stuck $stuck_file $names
  puts "eco: route attempt $attempt stopped on [llength $names] pins without access point"
  exit 3
}

# Violations left: their nets are routed again from the placed database
set violations [regexp -all -inline -line {^violation type.*} [read_file $drc_report]]
puts "eco: route attempt $attempt ends with [llength $violations] router violations"
if {[llength $violations] > 0} {
  set names {}
  foreach {all token} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read_file $drc_report]] {
    foreach source $token {
      regsub {^net:} $source {} source
      if {[set net [$block findNet $source]] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend names $source
      } elseif {[string first / $source] > 0 && [set name [net_of_pin $block $source]] ne ""} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    fail "[llength $violations] router violations after the ECO, on no signal net"
  }
  add_stuck $stuck_file $names
  puts "eco: [llength $names] nets in violations lose their wires for the next attempt"
  exit 3
}

set fh [open $report_dir/eco_route.txt w]
puts $fh "attempt $attempt"
puts $fh "stuck nets [llength $stuck]"
puts $fh "router violations 0"
close $fh
write_stage eco_3_routed.odb
