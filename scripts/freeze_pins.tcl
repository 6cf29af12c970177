read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PINS_FILE) w]
puts $out "# Written by scripts/freeze_pins.tcl (make freeze-pins) from $::env(PINS_SOURCE)."
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      puts $out [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
        [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
    }
  }
}
close $out
