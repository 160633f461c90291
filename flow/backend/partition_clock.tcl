# Partition insertion delay, read from its timing view

# Earliest and latest register behind the clock pin of a view, in ps
proc liberty_clock_tree {lib_file} {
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
  return $delays
}
