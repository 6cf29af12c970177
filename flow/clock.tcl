source [file join [file dirname [info script]] setup.tcl]

# The platform models clock wires at 51 ohm/um, but the tree runs on M5 with
# 19, so the stock figure would overstate insertion delay and slew.
set_wire_rc -clock -layer M5

set srams [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
set taken_off [expr {[odb::dbStringProperty_find [lindex $srams 0] clock_net_rclk] ne "NULL"}]

if {!$taken_off} {
  # PLACED TIMING, IDEAL CLOCKS
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end

  # SRAM CLOCKS OFF THE MACRO TREE
  # The tree builder gives macro clock pins a tree of their own that arrives
  # well before the flops around them. The pins are taken off here, with
  # their nets kept as properties, and hung on the channel's register tree
  # once it is built.
  foreach inst $srams {
    foreach pin_name {rclk wclk} {
      set pin [$inst findITerm $pin_name]
      odb::dbStringProperty_create $inst clock_net_$pin_name [[$pin getNet] getName]
      $pin disconnect
    }
  }
  utl::info FLW 930 "Took [llength $srams] SRAMs off the clock tree."
  return
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM finds the leaf net below its channel gate whose buffer is nearest.
# The walk passes buffers only, so a leaf clock gate never stops an SRAM.
# Hung on that leaf itself, the SRAM's pins loaded it with the wire to the
# SRAM edge: in run 011 one such leaf drove 60.5 fF, with 112 ps of slew at
# the SRAM and 78.6 ps at its registers (limit 60 ps at TT). The SRAM's pins
# get a buffer of their own instead, beside them, driven from the net above
# that leaf, so that it stands in for a leaf buffer and the SRAM keeps the
# registers' arrival.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst $srams {
  set name [$inst getName]
  foreach pin_name {rclk wclk} {
    set property [odb::dbStringProperty_find $inst clock_net_$pin_name]
    set net_name [$property getValue]
    odb::dbProperty_destroy $property
    set pin [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    set pending [list [$block findNet $net_name]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} continue
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set box [$driver getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "No register leaf below $net_name for $name/$pin_name."
    }
    dict set leaf_of $pin_name $best
    utl::info FLW 932 [format "%s/%s below %s, %.1f um from its buffer." $name $pin_name [$best getName] [expr {$best_distance / double($dbu)}]]
  }

  set leaf_driver [lindex [lmap iterm [[dict get $leaf_of rclk] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set parent [[$leaf_driver findITerm A] getNet]
  regsub -all {[][/.\\]+} $name _ base
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$base"]
  set clock_net [odb::dbNet_create $block "clknet_sram_$base"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  set sum_x 0
  set sum_y 0
  foreach pin_name {rclk wclk} {
    set pin [$inst findITerm $pin_name]
    $pin connect $clock_net
    lassign [$pin getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  $buffer setLocation [expr {$sum_x / 2}] [expr {$sum_y / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "$name clocked by [$buffer getName] from [$parent getName]."
}
global_connect
detailed_placement

# PORT BUDGETS FROM THE TREE
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the mode file is read again before timing repair.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
free_hold_cells
repair_timing_helper
set hold_parasitics -placement
set hold_stage cts
source [file join [file dirname [info script]] hold.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] vt_share.tcl]
