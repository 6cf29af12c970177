source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The core is release 1.1's (DIE_AREA, CORE_AREA).
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set utilization [expr {$::env(STARTING_UTILIZATION) / 100.0}]
utl::info FLW 910 [format "Core %.2f um x %.2f um." [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# VERSION TIES
# The tie fanout repair that follows would replace these ties with new ones.
set version_ties 0
foreach inst [$block getInsts] {
  if {[regexp {^u_regs/gen_version\\?\[\d+\\?\]} [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr version_ties
  }
}
if {$version_ties != 8} {
  utl::error FLW 912 "Found $version_ties version ties, not 8."
}

# EAST STRIP INVENTORY
# Each channel's skid and its share of the merge sit east of SRAM B. The
# largest skid sets the strip, so that the B macros stand in one column.
set merge_area 0.0
set skid_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^gen_channel\\?\[(\d+)\\?\]\.u_channel/u_skid/} [$inst getName] -> channel]} {
    if {![dict exists $skid_area $channel]} {
      dict set skid_area $channel 0.0
    }
    dict set skid_area $channel [expr {[dict get $skid_area $channel] + $area}]
  } elseif {[string match u_merge/* [$inst getName]]} {
    set merge_area [expr {$merge_area + $area}]
  }
}

# SRAMS
# SRAM A sits on the west edge with its pins facing east (MY), SRAM B further
# east with its pins facing west (R0), so the adder and the schedule lie
# between the two pin edges.
set halo $::env(MACRO_ROWS_HALO_X)
set pin_halo $::env(MACRO_PIN_HALO)
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  if {![regexp {^gen_channel\\?\[(\d+)\\?\]\.u_channel/u_buffer_(a|b)/u_ram$} [$inst getName] -> channel side]} {
    utl::error FLW 911 "Macro [$inst getName] is not a channel buffer."
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  lassign [channel_band $channel] band_low band_high
  set y [expr {$core_bottom + round(($band_low + ($band_high - $band_low - $height) / 2 - $core_bottom) / $row_height) * $row_height}]

  if {$side eq "a"} {
    set x $core_left
    set orientation MY
  } else {
    set east_area [expr {[tcl::mathfunc::max {*}[dict values $skid_area]] + $merge_area / $channels}]
    set east_width [expr {$east_area / (($band_high - $band_low) * $utilization)}]
    set x [expr {$core_left + floor(($core_right - $east_width - $halo - $width - $core_left) / $site_width) * $site_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # The keep-out follows the macro as placed, since place_macro snaps it to
  # the tracks.
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$side eq "a"} {
    set pin_edge [list $right $bottom [expr {$right + $pin_halo}] $top]
  } else {
    set pin_edge [list [expr {$left - $pin_halo}] $bottom $left $top]
  }

  # Room for the hold buffers of the SRAM inputs is kept free of logic during
  # global placement only, so later repair can still use it.
  create_blockage -region $pin_edge -soft
  lappend macros [list $left $bottom $right $top]
}

# GAPS BETWEEN MACROS
# A gap that leaves less than a pair of rows beside the row halos is closed,
# since its rows would get end caps but no useful cells.
set minimum_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y) + 2 * $row_height}]
foreach lower $macros {
  foreach upper $macros {
    lassign $lower lower_left lower_bottom lower_right lower_top
    lassign $upper upper_left upper_bottom upper_right upper_top
    set overlap_left [expr {max($lower_left, $upper_left)}]
    set overlap_right [expr {min($lower_right, $upper_right)}]
    set gap [expr {$upper_bottom - $lower_top}]
    if {$overlap_left < $overlap_right && $gap > 0 && $gap < $minimum_gap} {
      create_blockage -region [list $overlap_left $lower_top $overlap_right $upper_bottom]
    }
  }
}

# PINS
# Every pin stands where release 1.1 placed it: products on the west edge
# in their channel's band, results on the east edge, and clock, resets,
# register port and scan on the south edge with clk in the middle.
# flow/pins.tcl is written from 1.1's final database (make freeze-pins).
source [file join [file dirname [info script]] pins.tcl]
