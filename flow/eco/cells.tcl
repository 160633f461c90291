source $::env(FLOW_DIR)/backend/load.tcl
source $::env(FLOW_DIR)/eco/eco_procs.tcl

# Released partition and its parasitics
set release_dir $::env(RELEASE_DIR)
set corners {slow fast}
set ::clock_tree_built 1
load_corners $corners
read_db $release_dir/final.odb
setup_rc
setup_routing_layers
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $release_dir/parasitics/$corner.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
timing_summary eco_before $corners

# Registers by their RTL names
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set registers([register_name [$inst getName]]) $inst
  }
}

# New registers, as the patched synthesis names them
# Every register of the patched netlist must exist in the release except the
# four that this script adds, and each of those must sit on the clock of its
# reference register there.
set fh [open $::env(ECO_SYNTH)]
set synth_text [read $fh]
close $fh
set synth_registers {}
foreach {all name clock} [regexp -all -inline {DFFHQN\w+\s+\\?(\S+)\s+\(\s*\.CLK\(\\?([^\s)]+)\s*\)} $synth_text] {
  dict set synth_registers [register_name $name] [list $name $clock]
}
set references {
  u_config.blank u_config.y_shift[0]
  token_blank pos_line_s1
  blank_low out_sol
  blank_high out_sol
}
set added_registers {}
dict for {name entry} $synth_registers {
  if {![info exists registers($name)]} {
    lappend added_registers $name
  }
}
if {[lsort $added_registers] ne [lsort [dict keys $references]]} {
  fail "the patched synthesis adds the registers {[lsort $added_registers]}, this ECO makes {[lsort [dict keys $references]]}"
}
set removed_registers {}
foreach name [array names registers] {
  if {![dict exists $synth_registers $name]} {
    lappend removed_registers $name
  }
}
if {[llength $removed_registers] > 0} {
  fail "the patched synthesis drops [llength $removed_registers] released registers, e.g. [lrange [lsort $removed_registers] 0 3]"
}
dict for {name reference} $references {
  set clock [lindex [dict get $synth_registers $name] 1]
  set reference_clock [lindex [dict get $synth_registers $reference] 1]
  if {$clock ne $reference_clock} {
    fail "$name is clocked by $clock in the patched synthesis, its reference $reference by $reference_clock"
  }
}

# Released nets that the new logic reads, and the timing through them before
proc output_net {name} {
  return [[[register $name] findITerm QN] getNet]
}
proc input_net {name pin} {
  return [[[register $name] findITerm $pin] getNet]
}
set address_bits {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_bits [output_net u_config.address_q\[$bit\]]
}
set read_nets [concat $address_bits [lmap name {u_config.request u_config.write_q u_config.wstrb_q[0] \
  u_config.wdata_q[4] pos_line_s1 pos_valid_s1 line_open} {output_net $name}]]
set sample_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend sample_nets [input_net out_sample\[$bit\] D]
}
set rdata_net [input_net u_config.cfg_rdata\[4\] D]
set released_nets [concat $read_nets $sample_nets [list $rdata_net]]
report_touched eco_before $released_nets

# CH_CTRL.BLANK
# The register reads 0 from rst_n and takes wdata_q[4] on a CH_CTRL write with
# byte 0 enabled, like y_shift beside it. The read-back adds blank to bit 4 of
# the read data register's input when a read of address 0 loads it, where the
# released word has a constant 0.
set group config_bit
set blank [add_register u_config.blank]
set blank_state [[$blank findITerm QN] getNet]
set zero_low [add_gate zero_low AND5x1 [list A [lindex $address_bits 0] B [lindex $address_bits 1] \
  C [lindex $address_bits 2] D [lindex $address_bits 3] E [lindex $address_bits 4]]]
set zero_high [add_gate zero_high AND5x1 [list A [lindex $address_bits 5] B [lindex $address_bits 6] \
  C [lindex $address_bits 7] D [lindex $address_bits 8] E [lindex $address_bits 9]]]
set write_strobe [add_gate write_strobe NOR3x1 [list A [output_net u_config.request] \
  B [output_net u_config.write_q] C [output_net u_config.wstrb_q\[0\]]]]
set blank_write [add_gate blank_write AND3x1 [list A $zero_low B $zero_high C $write_strobe]]
set blank_hold [add_gate blank_hold NAND3x1 [list A $zero_low B $zero_high C $write_strobe]]
set blank_next [add_gate blank_next AOI22x1 [list A1 $blank_write A2 [output_net u_config.wdata_q\[4\]] \
  B1 $blank_hold B2 $blank_state]]
set blank_data [add_reset_gate blank_data $blank_next]
connect_pin $blank D $blank_data

set ctrl_read [add_gate ctrl_read AND3x1 [list A $zero_low B $zero_high C [output_net u_config.write_q]]]
set blank_read [add_gate blank_read NOR2x1 [list A [output_net u_config.request] B $blank_state]]
set rdata_flop [register u_config.cfg_rdata\[4\]]
[$rdata_flop findITerm D] disconnect
set rdata_next [add_gate rdata_4 AO21x1 [list A1 $ctrl_read A2 $blank_read B $rdata_net]]
connect_pin $rdata_flop D $rdata_next

# Token register, loaded by each line token in the input register
set group token
set token [add_register token_blank]
set token_state [[$token findITerm QN] getNet]
set token_load [add_gate token_load INVx1 [list A [output_net pos_line_s1]]]
set token_next [add_gate token_next AOI22x1 [list A1 $token_load A2 $blank_state \
  B1 [output_net pos_line_s1] B2 $token_state]]
set token_data [add_reset_gate token_data $token_next]
connect_pin $token D $token_data

# Blank registers, loaded while a line's first position is in the input register
set group blank
set first_position [add_gate first_position NOR2x1 [list A [output_net pos_valid_s1] B [output_net line_open]]]
set later_position [add_gate later_position OR2x2 [list A [output_net pos_valid_s1] B [output_net line_open]]]
foreach half {low high} {
  set flop [add_register blank_$half]
  set state [[$flop findITerm QN] getNet]
  set next [add_gate blank_${half}_next AOI22x1 [list A1 $first_position A2 $token_state \
    B1 $later_position B2 $state]]
  set data [add_reset_gate blank_${half}_data $next]
  connect_pin $flop D $data
  # QN already carries the register's own hold term and the next scan input,
  # so the eight zeroing gates take a buffer.
  set enable($half) [add_gate blank_${half}_buffer BUFx2 [list A $state]]
}

# Zeroing gates on the output register's data inputs, bits 7..0 by blank_low
set group zeroing
for {set bit 0} {$bit < 16} {incr bit} {
  set half [expr {$bit < 8 ? "low" : "high"}]
  set flop [register out_sample\[$bit\]]
  [$flop findITerm D] disconnect
  set zeroed [add_gate sample_$bit AND2x2 [list A [lindex $sample_nets $bit] B $enable($half)]]
  connect_pin $flop D $zeroed
}

# Targets
# Each new cell is aimed at the mean place of the cells that it joins, new
# neighbours at their own targets, settled over a few rounds.
place_targets 12

# Clock of each new register: the nearest leaf with room of the branch that
# clocks its reference register, the same gates above it at the same depth.
# The tree's leaves keep within the fanout limit of 8.
set leaves [clock_leaves]
dict for {name reference} $references {
  set flop $new_registers($name)
  set reference_leaf [[[register $reference] findITerm CLK] getNet]
  set branch [clock_branch $reference_leaf]
  lassign [target $flop] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    if {[clock_branch $leaf] ne $branch || [clock_sinks $leaf] >= 8} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of the clock branch of $reference has room for $name"
  }
  connect_pin $flop CLK $best
  puts "eco: $name clocked by [$best getName] ([clock_sinks $best] sinks), [format %.1f [ord::dbu_to_microns $best_distance]] um from its target, branch of $reference"
}

place_targets 12

# Reset, from the nearest point of the rst_n tree
set reset_points [reset_tree]
foreach gate $reset_gates {
  lassign [target $gate] x y
  set best ""
  set best_distance 1e12
  foreach point $reset_points {
    lassign $point net point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect_pin $gate B $best
  puts "eco: [$gate getName] takes rst_n from [$best getName]"
}

global_connect
check_supply_pins
place_at_targets
write_new_cells $report_dir/eco_cells.txt
set kinds {}
foreach inst $added_cells {
  dict incr kinds [[$inst getMaster] getName]
}
puts "eco: [llength $added_cells] cells added: [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"
write_stage eco_1_cells.odb
