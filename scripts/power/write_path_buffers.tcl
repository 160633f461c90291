# Buffers on the ring's write data path, by kind
#
# Environment: BUFFER_ODB (a placed or routed partition database)

read_db $::env(BUFFER_ODB)
set block [ord::get_db_block]

# Walk back from a pin through single-input buffers and inverters
# A cell shared by several pins counts once in its leg. The walk stops at the
# first other cell, which names the leg's source.
proc walk_back {leg iterm} {
  upvar #0 cells_$leg cells sources_$leg sources
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict incr sources "port [$net getName]"
      return
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      regsub {\\?\[[0-9]+\\?\].*$} [$cell getName] {} source
      if {[string match "_*" $source]} {
        set source $master
        upvar #0 logic_$leg logic
        dict set logic [$cell getName] 1
      }
      dict incr sources $source
      return
    }
    if {[dict exists $cells [$cell getName]]} {
      return
    }
    dict set cells [$cell getName] $master
    set net [[$cell findITerm A] getNet]
  }
}

# Legs: writer to the line registers' D pins, line registers to the macros
set legs {line_register macro}
foreach leg {line_register macro mask_input} {
  set cells_$leg [dict create]
  set sources_$leg [dict create]
  set logic_$leg [dict create]
}
set pins_line_register 0
set pins_macro 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_ring.u_line*write_data_q*" $name]} {
    walk_back line_register [$inst findITerm D]
    incr pins_line_register
  } elseif {[string match "u_ring.u_line*" $name] && [[$inst getMaster] getName] eq "fakeram7_128x64"} {
    foreach iterm [$inst getITerms] {
      if {[string match "wd_in*" [[$iterm getMTerm] getName]]} {
        walk_back macro $iterm
        incr pins_macro
      }
    }
  }
}

# Logic right ahead of the line registers (the per-line masks) gets a leg of
# its own from its inputs back to the writer
set pins_mask_input 0
foreach name [dict keys $logic_line_register] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      walk_back mask_input $iterm
      incr pins_mask_input
    }
  }
}
if {$pins_mask_input > 0} {
  lappend legs mask_input
}

if {$pins_line_register == 0 || $pins_macro == 0} {
  puts "write_path_buffers: no line write register or line macro in $::env(BUFFER_ODB)"
  exit 1
}

# Tally by name (hold, place, rebuffer, ...) and by cell
puts "write_path_buffers: $::env(BUFFER_ODB)"
foreach leg $legs {
  set kinds [dict create]
  set masters [dict create]
  dict for {name master} [set cells_$leg] {
    if {[regexp {^INV} $master]} {
      set kind inverter
    } elseif {![regexp {^([a-z_]*[a-z])_?[0-9]*$} $name -> kind]} {
      set kind other
    }
    dict incr kinds $kind
    dict incr masters $master
  }
  set source_list {}
  dict for {source count} [set sources_$leg] {
    lappend source_list "$source ($count)"
  }
  puts "leg $leg: [set pins_$leg] pins, [dict size [set cells_$leg]] cells, from [join [lsort $source_list] {, }]"
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "  %-12s %6d" $kind $count]
  }
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %-24s %6d" $master $count]
  }
}
