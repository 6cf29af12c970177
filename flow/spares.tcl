source [file join [file dirname [info script]] setup.tcl]

# SPARE CLUSTER CONTENTS
# Kind, master and count. The hold cell is the one that hold repair uses.
set cluster_cells {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2  NOR2x1_ASAP7_75t_L  1
  ao21  AO21x1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  hold  HB4xp67_ASAP7_75t_R 1
  delay HB1xp67_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_L  1
}
set cluster_rows 2

# ROWS AND TAKEN SITES
# The flow sources this file inside a procedure, so the tables that
# place_fixed shares are global.
set site [[lindex [$block getRows] 0] getSite]
set ::spare_site_width [$site getWidth]
set row_height [$site getHeight]
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Places an instance at the first free sites at or right of x in the row
# nearest to y, and fixes it there.
proc place_fixed { inst x y } {
  set site_width $::spare_site_width
  set width [[$inst getMaster] getWidth]
  set by_distance [lsort -integer -index 0 [lmap row $::spare_rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
  foreach entry $by_distance {
    lassign $entry distance row_y row_left row_right orient
    if {$x < $row_left || $x >= $row_right} continue
    set left [expr {$row_left + (($x - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}] {
        lassign $span span_left span_right
        if {$left < $span_right && $span_left < $left + $width} {
          set left [expr {$row_left + (($span_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    if {$left + $width > $row_right} continue
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::spare_taken $row_y [list $left [expr {$left + $width}]]
    return
  }
  utl::error FLW 950 "No free sites for [$inst getName] near ($x, $y) in database units."
}

proc create_inst { master_name name } {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "No master $master_name."
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# KEEP-OUTS
# Clusters stay clear of the SRAMs with their pin-edge room for hold cells,
# and of the blockages between them.
set margin [expr {round(($::env(MACRO_PIN_HALO) + 1.0) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLUSTER GRID
# About 20 um apart, so that no cell lies more than 15 um from a cluster.
# A grid point in a keep-out moves to its nearest edge.
set core [$block getCoreArea]
set pitch [expr {20.0 * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch))}]
set column_pitch [expr {[$core dx] / double($columns)}]
set row_pitch [expr {[$core dy] / double($grid_rows)}]
set half_width [expr {round(3.0 * $dbu)}]
set half_height [expr {$cluster_rows * $row_height}]
set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $row_pitch)}]
    foreach box $keep_outs {
      lassign $box left bottom right top
      if {$x + $half_width <= $left || $x - $half_width >= $right || $y + $half_height <= $bottom || $y - $half_height >= $top} continue
      set moves {}
      foreach {move_x move_y} [list [expr {$left - $half_width - $x}] 0 [expr {$right + $half_width - $x}] 0 \
          0 [expr {$bottom - $half_height - $y}] 0 [expr {$top + $half_height - $y}]] {
        set new_x [expr {$x + $move_x}]
        set new_y [expr {$y + $move_y}]
        if {$new_x - $half_width < [$core xMin] || $new_x + $half_width > [$core xMax]} continue
        if {$new_y - $half_height < [$core yMin] || $new_y + $half_height > [$core yMax]} continue
        lappend moves [list [expr {abs($move_x) + abs($move_y)}] $new_x $new_y]
      }
      if {![llength $moves]} {
        utl::error FLW 955 "Spare cluster at ($x, $y) in database units cannot leave a keep-out."
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    lappend centres [list $x $y]
  }
}

# REGISTER PORT CLUSTERS
# Spare flops take reg_clk in the clusters nearest the register port's pins,
# clk elsewhere.
set pin_x 0
set pin_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^reg_(rdata|wdata|addr|req|write|ack)} [$bterm getName]]} continue
  set box [$bterm getBBox]
  incr pin_x [$box xCenter]
  incr pin_y [$box yCenter]
  incr pin_count
}
set pin_x [expr {$pin_x / $pin_count}]
set pin_y [expr {$pin_y / $pin_count}]
set register_reach [expr {20.0 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set register_clock_net [[$block findBTerm reg_clk] getNet]

# CLUSTERS
# Every input is tied low by the cluster's own tie, outputs stay open, and
# the flop is a clocked sink with D, SI and SE tied. A tie high is placed
# for later changes. Only the flop is left free of dont_touch, since the tree
# builder stops on a dont_touch sink.
set kept {}
set kept_nets {}
set cluster 0
set register_clusters 0
set spare_count 0
foreach centre $centres {
  lassign $centre x y
  set prefix spare_$cluster
  set low [create_inst TIELOx1_ASAP7_75t_L ${prefix}_tielo]
  set high [create_inst TIEHIx1_ASAP7_75t_L ${prefix}_tiehi]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$low findITerm L] connect $low_net
  set members [list $low $high]
  foreach {kind master count} $cluster_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [create_inst $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          if {abs($x - $pin_x) + abs($y - $pin_y) <= $register_reach} {
            $iterm connect $register_clock_net
            incr register_clusters
          } else {
            $iterm connect $clock_net
          }
        } else {
          $iterm connect $low_net
        }
      }
      lappend members $inst
    }
  }

  # Placement in rows about the centre
  set per_row [expr {int(ceil([llength $members] / double($cluster_rows)))}]
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set row_members [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set width 0
    foreach inst $row_members {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $row_members {
      place_fixed $inst $left [expr {$y + ($row - $cluster_rows / 2) * $row_height}]
      set left [expr {[[$inst getBBox] xMax]}]
    }
  }
  foreach inst $members {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend kept $inst
    }
  }
  lappend kept_nets $low_net
  incr spare_count [llength $members]
  incr cluster
}
utl::info FLW 952 "Placed $spare_count spare cells in $cluster clusters, $register_clusters of them with a flop on reg_clk."

# VERSION TIES
# Each version bit's tie is placed above its read data pin, with a spare tie
# of the other value beside it.
for {set bit 0} {$bit < 8} {incr bit} {
  set pattern [format {^u_regs/gen_version\\?\[%d\\?\]} $bit]
  set ties [lmap inst [$block getInsts] {
    expr {[regexp $pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  if {[llength $ties] != 1} {
    utl::error FLW 953 "Version bit $bit has [llength $ties] tie cells."
  }
  set tie [lindex $ties 0]
  if {[string match TIEHI* [[$tie getMaster] getName]]} {
    set other [create_inst TIELOx1_ASAP7_75t_L spare_version_${bit}_tielo]
  } else {
    set other [create_inst TIEHIx1_ASAP7_75t_L spare_version_${bit}_tiehi]
  }
  set pin [$block findBTerm "reg_rdata\[[expr {$bit + 8}]\]"]
  set box [$pin getBBox]
  set y [expr {[$core yMin] + 4 * $row_height}]
  place_fixed $tie [$box xCenter] $y
  place_fixed $other [[$tie getBBox] xMax] $y
  $tie setDoNotTouch 0
  lappend kept $tie $other
}
utl::info FLW 954 "Placed the version ties and their spare ties."

# SUPPLIES AND DONT_TOUCH
# global_connect passes over dont_touch cells, so the spares and the version
# ties are joined to the rails before they are marked.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
