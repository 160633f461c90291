# Hand-off views of one level read back at one corner and mode, for handoff_readback.py

source $::env(FLOW_DIR)/common/platform.tcl

set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set table [open $out.tsv w]
proc emit {args} {
  puts $::table [join $args \t]
  flush $::table
}
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}
proc stop {message} {
  emit error $message
  puts "Error: $message"
  exit 1
}

foreach name {READBACK_NETLIST READBACK_SPEF READBACK_SDC} {
  if {![file exists $::env($name)]} {
    stop "missing $::env($name)"
  }
}

# Kit and SRAM Liberty of the corner, and at the top the partition's view
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

read_verilog $::env(READBACK_NETLIST)
link_design $level

# Constraints and parasitics as handed off
if {[catch {read_sdc $::env(READBACK_SDC)} message]} {
  stop "read_sdc: $message"
}
read_spef $::env(READBACK_SPEF)
write_sdc -no_timestamp $out.sdc

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "cannot read report_parasitic_annotation"
}
emit unannotated $unannotated

# Worst slack, with its endpoint and startpoint
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no $check path"
  }
  # A later search frees the path ends, so their names are taken first.
  set worst [lindex $ends 0]
  set names [list [get_full_name [$worst pin]] [get_full_name [get_property $worst startpoint]]]
  emit $check [ps [sta::worst_slack_cmd $side]] {*}$names
  report_checks -path_delay $side -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $out.$check.rpt
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
if {[string trim $unconstrained_report] ne ""
    && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_report -> unconstrained]} {
  stop "cannot read check_setup"
}
set names {}
foreach line [lrange [split $unconstrained_report \n] 1 end] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
emit unconstrained $unconstrained {*}[lrange $names 0 9]
emit end
close $table
