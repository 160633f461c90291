# Clock network of one level at one corner and mode, as a table for check_clock_tree.py

source $::env(FLOW_DIR)/backend/load.tcl
source [file join [file dirname [info script]] clock_network.tcl]

set corner $::env(CLOCK_CORNER)
foreach path [list $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Design, parasitics and mode
load_corners $corner
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The SDC asks for arrivals before its port loads reach the reduced nets, so
# the parasitics are read again.
read_spef $::env(CLOCK_SPEF)

set table [open $::env(CLOCK_TABLE) w]
proc emit {args} {
  puts $::table [join $args \t]
}
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
}

proc is_block {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc worst_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Early and late latency of each clock at a sink's active edge
proc sink_latencies {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      set key [list $clock $side]
      if {![dict exists $found $key]} {
        dict set found $key $latency
      } elseif {$side eq "min"} {
        dict set found $key [expr {min($latency, [dict get $found $key])}]
      } else {
        dict set found $key [expr {max($latency, [dict get $found $key])}]
      }
    }
    $paths finish
  }
  return $found
}

# Clocks
foreach clock [all_clocks] {
  emit clock [get_name $clock] [ps [$clock period]] {*}[lmap pin [$clock sources] {get_full_name $pin}]
}

emit opened [open_held_gates]

# Pins by kind
# A pin with a clock-to-output or enable-to-output arc is a sink, and so is a
# pin with no arc onwards.
foreach pin [trace_tree] {
  set name [get_full_name $pin]
  set seen($name) $pin
  if {![sta::is_clock $pin]} {
    emit blocked $name [master_of $pin]
    continue
  }

  set next 0
  set active ""
  foreach edge [out_edges $pin] {
    set role [$edge role]
    if {$role in {wire combinational}} {
      incr next
    } elseif {$role in {{Reg Clk to Q} {Latch En to Q}}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
  set master [master_of $pin]

  if {$active ne ""} {
    set kind [expr {[is_block $pin] ? "macro" : "register"}]
    emit pin $name $kind $master [ps [worst_slew $pin]] $clocks
    set latencies [sink_latencies $pin $active]
    set reached 0
    foreach clock [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]] {
      if {![dict exists $latencies [list $clock min]] || ![dict exists $latencies [list $clock max]]} {
        continue
      }
      incr reached
      emit sink $clock $name $kind $master [ps [dict get $latencies [list $clock min]]] \
        [ps [dict get $latencies [list $clock max]]]
    }
    if {$reached == 0} {
      emit unclocked $name $active
    }
    continue
  }

  if {[$pin is_top_level_port]} {
    set kind [expr {[sta::pin_direction $pin] eq "input" ? "port" : "output_port"}]
  } elseif {[sta::pin_direction $pin] eq "output"} {
    set kind output
  } elseif {$next > 0} {
    set kind input
  } elseif {[is_block $pin]} {
    set kind macro
  } else {
    set kind end
  }
  emit pin $name $kind $master [ps [worst_slew $pin]] $clocks
}

# Nets of the tree that the SPEF left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] < 1} {
  fail "cannot read report_parasitic_annotation"
}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[info exists seen($name)] && [$seen($name) net] ne "NULL"} {
    emit unannotated $name
  }
}

# Clock pins that the timer's own slew check flags but the trace missed
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set violators [sta::redirect_string_end]
set flagged 0
foreach line [split $violators \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
    continue
  }
  incr flagged
  if {![info exists seen($name)]} {
    emit untraced $name $slew
  }
}
emit flagged $flagged

emit end
close $table
