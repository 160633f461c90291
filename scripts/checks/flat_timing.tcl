# Flat setup and hold of the top with its partition instances in place, at one corner and mode, for check_flat_timing.py

source $::env(FLOW_DIR)/common/platform.tcl
source [file join [file dirname [info script]] clock_network.tcl]

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set table [open $out.tsv w]
proc emit {args} {
  puts $::table [join $args \t]
  flush $::table
}
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
proc stop {message} {
  emit error $message
  puts "Error: $message"
  exit 1
}

foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    stop "missing $::env($name)"
  }
}

# Kit and SRAM Liberty of the corner, no partition view
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# Both netlists, the partition module in place of the top's black box
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bcc_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == bcc_channel" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  stop "the top netlist holds no bcc_channel instance"
}
emit partitions {*}$partitions

# Parasitics of the top and of each partition instance
set instance_spefs [dict create]
foreach instance $partitions {
  dict set instance_spefs $instance $::env(FLAT_PARTITION_SPEF)
}
foreach {instance path} $::env(FLAT_INSTANCE_SPEFS) {
  if {[lsearch -exact $partitions $instance] < 0} {
    stop "no partition instance $instance in the top netlist"
  }
  dict set instance_spefs $instance $path
}
dict for {instance path} $instance_spefs {
  if {![file exists $path]} {
    stop "missing parasitics of $instance: $path"
  }
}
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  dict for {instance path} $::instance_spefs {
    read_spef -path $instance $path
  }
}
read_parasitics

# Mode constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partition's own SDC derates the SRAMs, which have a typical view only.
# The top's SDC never sees them, so the same derate is set here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# The SDC asks for arrivals before its port loads reach the reduced nets, so
# the parasitics are read again.
read_parasitics
emit opened [open_held_gates]

# Annotation
# A driver counts as unannotated only where its net has a load, since the
# tree's dummy loads leave outputs unconnected.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "cannot read report_parasitic_annotation"
}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
    lappend unannotated $name
  }
}
emit unannotated [llength $unannotated] {*}[lrange $unannotated 0 19]

# Slack
foreach {side check} {max setup min hold} {
  emit $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $out.$check.rpt
}
report_check_types -max_slew -max_capacitance -violators > $out.electrical.rpt
emit end
close $table
