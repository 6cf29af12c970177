# WINDOW
# Only the window's own instances are kept, in place. Every other instance,
# every signal port and every net left with fewer than two pins is removed,
# and the power grid stays whole. WINDOW_BOX gives x0 y0 x1 y1 in um.
read_db $::env(WINDOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(WINDOW_BOX) {expr {round($value * $dbu)}}] left bottom right top

# CLOCK RULES
# WINDOW_NDR_SPAN drops the clock nets' rule as the flow does, before the cut.
if {[info exists ::env(WINDOW_NDR_SPAN)]} {
  source [file join [file dirname [info script]] .. flow clock_rules.tcl]
  prune_clock_rules $::env(WINDOW_NDR_SPAN)
}

# CUT
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
  } else {
    incr nets
  }
}
utl::info FLW 940 "Window $::env(WINDOW_BOX): $kept instances, $nets nets."

# SCAN FLOPS
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
utl::info FLW 941 "Window scan flops: $flops."

# GLOBAL ROUTE
# The same layers and adjustments as the flow's global route.
set clock_layers [expr {[info exists ::env(WINDOW_CLOCK_LAYERS)] ? $::env(WINDOW_CLOCK_LAYERS) : "M4-M7"}]
set_routing_layers -signal M2-M7 -clock $clock_layers
source [file join [file dirname [info script]] .. flow layers.tcl]
if {[info exists ::env(WINDOW_M2_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M2 $::env(WINDOW_M2_ADJUSTMENT)
}
global_route

# DETAILED ROUTE
set_thread_count $::env(WINDOW_THREADS)
detailed_route -droute_end_iter $::env(WINDOW_ITERATIONS) -verbose 1
