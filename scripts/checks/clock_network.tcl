# Clock network tracing shared by the clock tree and flat timing checks

proc out_edges {pin} {
  set edges {}
  set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$iterator has_next]} {
    lappend edges [$iterator next]
  }
  $iterator finish
  return $edges
}

# Pins of the clock network, traced from every clock source along nets and
# through cells with a combinational arc (buffers, inverters, clock gates,
# muxes)
proc trace_tree {} {
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[$clock sources]
  }
  set tree {}
  array set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set name [get_full_name $pin]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    lappend tree $pin
    if {![sta::is_clock $pin]} {
      continue
    }
    foreach edge [out_edges $pin] {
      if {[$edge role] in {wire combinational}} {
        lappend queue [$edge to_pin]
      }
    }
  }
  return $tree
}

# Clocks whose given edge reaches a pin
proc edge_clocks {pin edge} {
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  set clocks {}
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [[$paths next] tag] -> clock]} {
      lappend clocks $clock
    }
  }
  $paths finish
  return [lsort -unique $clocks]
}

# Clock gates held open by the mode
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
# so the registers behind it lose their clock in shift, and a clock generated
# on its output loses its source latency. Such an enable is held at 0 here
# instead. The gate then follows its free functional enable, which the timer
# treats as open, and the tree is timed exactly as it is built. Returns the
# number of enables changed.
proc open_held_gates {} {
  set opened 0
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set held {}
    foreach pin [trace_tree] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
        continue
      }
      set arriving [edge_clocks $pin rise]
      if {[llength $arriving] == 0} {
        continue
      }
      set enables {}
      set outputs {}
      foreach edge [out_edges $pin] {
        switch -- [$edge role] {
          setup {lappend enables [$edge to_pin]}
          combinational {lappend outputs [$edge to_pin]}
        }
      }
      foreach output $outputs {
        set passed [edge_clocks $output rise]
        set shared 0
        foreach clock $arriving {
          if {$clock in $passed} {
            set shared 1
          }
        }
        if {[llength $enables] == 0 || $shared} {
          continue
        }
        foreach enable [lsort -unique $enables] {
          if {[sta::pin_sim_logic_value $enable] eq "1"} {
            lappend held $enable
          }
        }
      }
    }
    if {[llength $held] == 0} {
      break
    }
    set held [lsort -unique $held]
    incr opened [llength $held]
    set_case_analysis 0 $held
  }
  return $opened
}

