# Partition insertion delay, read from its timing view

# Insertion delay of a view, midway between its earliest and latest register
proc liberty_insertion {lib_file} {
  set text [read_file $lib_file]
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$lib_file is not in ps"
  }
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}
    set pattern [string map [list TYPE $type] $pattern]
    if {![regexp $pattern $text -> value]} {
      fail "$lib_file has no $type arc on its clock pin"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
