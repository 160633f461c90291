source $::env(FLOW_DIR)/backend/load.tcl
source $::env(FLOW_DIR)/eco/eco_procs.tcl

# Timing of the routed ECO on extracted parasitics
# Extraction drops the router's patches from the block that it runs on, so
# this session writes no database: it decides the Vt swaps, and the final
# session applies them to the routed database. A swap keeps the footprint,
# the pins and every wire, so these parasitics hold after it.

set corners {slow fast}
set ::clock_tree_built 1
load_design eco_3_routed.odb $::env(MODE_SDC) $corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/routed.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco/routed.spef
}
timing_summary eco_routed $corners

set touched {}
foreach name [split [string trim [read_file $report_dir/eco_nets.txt]] \n] {
  lappend touched [$block findNet $name]
}
lassign [report_touched eco_routed $touched] setup_worst hold_worst

# Vt swaps where a touched path misses
# Setup misses take a faster flavour and hold misses a slower one, one cell a
# path and round, nearest the endpoint first. A swap that leaves the other
# check through the cell within 10 ps is taken back.
proc swap_flavour {inst flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem current]} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem$flavour]
  if {$current eq $flavour || $master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [regexp {^(SDF|ICG|fakeram)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return [lreverse $cells]
}

proc cell_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set slack [get_property $pin slack_$side]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set guard 10.0
set swaps {}
foreach {side scene order other} {max slow {R L L SL} min  min fast {SL L L R} max} {
  for {set round 0} {$round < 6} {incr round} {
    set candidates {}
    foreach net $touched {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      foreach path_end [find_timing_paths -through $pin -path_delay $side -scenes $scene -slack_max 0 \
                          -group_path_count 1 -endpoint_path_count 1] {
        lappend candidates [path_cells $path_end]
      }
    }
    set swapped 0
    foreach cells $candidates {
      foreach inst $cells {
        set before [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $before -> flavour] || ![swap_flavour $inst [dict get $order $flavour]]} {
          continue
        }
        if {[cell_slack $inst $other] < $guard} {
          $inst swapMaster [$db findMaster $before]
          continue
        }
        dict set swaps [$inst getName] [[$inst getMaster] getName]
        incr swapped
        break
      }
    }
    if {$swapped == 0} {
      break
    }
  }
}

set fh [open $report_dir/eco_swaps.txt w]
dict for {name master} $swaps {
  puts $fh "$name $master"
}
close $fh
puts "eco: [dict size $swaps] cells resized (Vt swaps) on touched paths"
if {[dict size $swaps] > 0} {
  timing_summary eco_swapped $corners
  report_touched eco_swapped $touched
}
