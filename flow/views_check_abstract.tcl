set views $::env(VIEWS_DIR)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "VIEWS FAIL $message"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

read_lef -library $views/rdu_top.lef
set master [[ord::get_db] findMaster rdu_top]
if {$master eq "NULL"} {
  utl::error FLW 984 "rdu_top.lef has no macro rdu_top."
}

# OUTLINE
# The abstract's origin sits on the lower left corner of the die.
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set origin [$master getOrigin]
set units [$block getDbUnitsPerMicron]
puts [format "Outline: abstract %.3f by %.3f um, die %.3f by %.3f um" \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  [expr {double($width) / $units}] [expr {double($height) / $units}]]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "rdu_top.lef: size [$master getWidth] by [$master getHeight] is not the die's $width by $height (database units)"
}
if {[lindex $origin 0] != -[$die xMin] || [lindex $origin 1] != -[$die yMin]} {
  fail "rdu_top.lef: origin $origin does not put the die's corner ([$die xMin] [$die yMin]) at 0 0"
}

# LAYERS
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc level {layer} {
  if {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"} {
    return [[$layer getUpperLayer] getRoutingLevel]
  }
  return [$layer getRoutingLevel]
}

set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[level $layer] > $top_level} {
    dict incr obstructed [$layer getName]
  }
}
dict for {layer count} $obstructed {
  fail "rdu_top.lef: $count obstructions on $layer, above $::env(MAX_ROUTING_LAYER)"
}

# PINS
# Products enter on the west edge, results leave on the east edge, and every
# other pin is on the south edge. Each pin must touch its edge and match the
# database's own pin shapes.
proc expected_edge {name} {
  if {[string match prod_* $name]} {
    return west
  } elseif {[string match res_* $name]} {
    return east
  }
  return south
}

proc touches {edge box width height} {
  switch $edge {
    west { return [expr {[$box xMin] == 0}] }
    east { return [expr {[$box xMax] == $width}] }
    south { return [expr {[$box yMin] == 0}] }
  }
}

set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set counts {signal 0 supply 0}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  dict incr counts [expr {$supply ? "supply" : "signal"}]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$supply} {
        if {[$layer getName] ne $supply_layer} {
          fail "rdu_top.lef: supply pin $name has a shape on [$layer getName], not $supply_layer"
        }
      } else {
        if {[level $layer] > $top_level} {
          fail "rdu_top.lef: pin $name is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
        }
        set edge [expected_edge $name]
        if {![touches $edge $box [$master getWidth] [$master getHeight]]} {
          fail "rdu_top.lef: pin $name at ([$box xMin] [$box yMin]) is not on the $edge edge"
        }
      }
    }
  }
  if {![llength $shapes]} {
    fail "rdu_top.lef: pin $name has no shape"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "rdu_top.lef: pin $name is not a pin of the database"
    continue
  }
  if {$supply} continue
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {[lsort $shapes] ne [lsort $placed]} {
    fail "rdu_top.lef: pin $name is drawn at [lsort $shapes], the database has [lsort $placed]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $lef_pins} {
    fail "rdu_top.lef: no pin for [$bterm getName] of the database"
  }
}
foreach type {POWER GROUND} {
  if {![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq $type ? $mterm : [continue]}}]]} {
    fail "rdu_top.lef: no $type pin"
  }
}
puts "Pins: [dict get $counts signal] signal pins, [dict get $counts supply] supply pins,\
  obstructions on [llength [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]] layers"

if {[llength $failures]} {
  utl::error FLW 985 "[llength $failures] abstract checks failed in $views."
}
utl::info FLW 986 "Abstract in $views matches the database."
