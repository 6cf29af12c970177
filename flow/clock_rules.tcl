# CLOCK NET RULES
# The tree builder gives the upper levels of every tree, under each clock
# gate too, a double-spacing rule: 1,042 nets, 557 of them spanning less
# than 5 um. The rule costs the detailed router most where the gated trees
# sit among dense flop arrays, so it is kept only on nets whose pins span
# at least the given length, where coupling along the wire matters.
proc prune_clock_rules { span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept 0
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$length < $span} {
      $net setNonDefaultRule NULL
      incr dropped
    } else {
      incr kept
    }
  }
  utl::info FLW 945 "Clock rules kept on $kept nets spanning $span um or more, dropped from $dropped."
}
