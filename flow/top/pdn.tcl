# Power grid of bcc_top

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage $::env(BUILD_DIR)/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# VDD bumps sit on a 38 um square pattern and VSS bumps on the same pattern
# moved half a pitch east and north, 16 um pads on M9. Each rail's M9 straps
# run under its bump columns, so the bump pitch sets the M9 pitch. The pattern
# is centred on the die, where 38 um gives each rail seven columns and twelve
# rows. At 40 um only six VSS columns fitted beside seven of VDD, and VSS
# dropped 2.91% against VDD's 1.86% (run s3).
# Sizing for the top's 2.0% share of the static drop (14 mV at 0.7 V): four
# partitions of about 70 mW and the top's own cells draw about 0.41 A over
# 0.125 mm2, so each bump feeds about 5 mA. The M8 and M9 mesh spreads that
# to the M7 straps, which cross every partition M6 pin pair each 10.8 um, the
# pitch that the partition's own grid assumes.
set bump_pitch 38.0
set bump_pad 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_columns [expr {int(($die_width - $bump_pad) / ($bump_pitch / 2)) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / ($bump_pitch / 2)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch / 2) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch / 2) / 2}]
puts "pdn: $bump_columns bump columns and $bump_rows rows over both rails"

# Standard-cell grid in the spine, channels and strips
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5

# Straps over the whole die
# M8 carries no signals, so its straps are at the deck's 2 um maximum and 10 um
# apart per rail. At 1.6 um every 20 um, the sideways run on M8 from the
# partitions to the M9 columns took 6 to 9 mV of the top's 14 mV (run s5).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
  -offset [expr {$bump_x0 - [ord::dbu_to_microns [[ord::get_db_core] xMin]]}]

# Vias; the cut pitches keep V6 to V8 arrays at the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, their M6 pins joined from the M7 straps
define_pdn_grid -macro -cells bcc_channel -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins unconnected"
}

# Bump sources for the drop analysis, points along each rail's strap under a pad
set core_right [ord::dbu_to_microns [[ord::get_db_core] xMax]]
set core_top [ord::dbu_to_microns [[ord::get_db_core] yMax]]
set sources [open $::env(BUILD_DIR)/reports/bumps.csv w]
puts $sources "net,layer,x_um,y_um"
foreach {net dx dy} [list VDD 0.0 0.0 VSS [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}]] {
  for {set x [expr {$bump_x0 + $dx}]} {$x <= $core_right} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_y0 + $dy}]} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set offset [expr {2.0 - $bump_pad / 2}]} {$offset < $bump_pad / 2} {set offset [expr {$offset + 4.0}]} {
        puts $sources [format "%s,M9,%.3f,%.3f" $net $x [expr {$y + $offset}]]
      }
    }
  }
}
close $sources

write_db $::env(BUILD_DIR)/2_2_pdn.odb
