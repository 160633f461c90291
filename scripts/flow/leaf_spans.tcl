# Leaf buffers of a partition tree by span, widest first
# DB=<build>/4_cts.odb openroad -exit -no_init -threads 1 scripts/flow/leaf_spans.tcl
# Span is the half perimeter of the leaf net with its driver, in um.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_leaf_* $name]} continue
  set out ""
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out $it } }
  if {$out eq ""} continue
  set net [$out getNet]
  if {$net eq "NULL"} continue
  lassign [$out getAvgXY] ok dx dy
  set xs {}; set ys {}; set maxd 0; set n 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    lassign [$it getAvgXY] ok x y
    lappend xs $x; lappend ys $y; incr n
    set d [expr {abs($x-$dx)+abs($y-$dy)}]
    if {$d > $maxd} { set maxd $d }
  }
  lappend xs $dx; lappend ys $dy
  set hp [expr {[tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys]}]
  lappend rows [list $name $n [expr {double($maxd)/$dbu}] [expr {double($hp)/$dbu}]]
}
set rows [lsort -real -decreasing -index 3 $rows]
puts "leaves [llength $rows]"
puts "leaf sinks farthest_um span_um"
foreach r [lrange $rows 0 11] { puts $r }
