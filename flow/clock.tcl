source [file join [file dirname [info script]] setup.tcl]

# CLOCK WIRE MODEL
# The routed clock nets of run 011 lay 15% on M2, 34% on M3, 30% on M4, 19%
# on M5 and 2% on M6. The tree is built and timed with that mix rather than
# with M5 alone, which understated the leaves' resistance by a third and let
# clock pins reach 78.6 ps of slew at TT after extraction.
set_wire_rc -clock -resistance 2.93E-02 -capacitance 1.73E-01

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

  # SPARE FLOPS ON A BRANCH OF THEIR OWN
  # As sinks of the free-running register tree, the spare flops spread that
  # tree over the whole die and the builder then delayed every other branch
  # to match it: clk_regs went from 32 to 119 sinks, the port registers' mean
  # arrival rose by about 50 ps and setup at global route fell from +20.0 to
  # -25.8 ps (run 023). They get a free-running branch of their own instead,
  # from a buffer that the tree builder sees as one more sink of clk.
  set clock_net [[$block findBTerm clk] getNet]
  set spares {}
  foreach iterm [$clock_net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend spares $iterm
    }
  }
  set spare_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_spare]
  set spare_net [odb::dbNet_create $block clknet_spare]
  $spare_net setSigType CLOCK
  [$spare_buffer findITerm A] connect $clock_net
  [$spare_buffer findITerm Y] connect $spare_net
  set sum_x 0
  set sum_y 0
  foreach iterm $spares {
    $iterm disconnect
    $iterm connect $spare_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $spare_buffer setLocation [expr {$sum_x / [llength $spares]}] [expr {$sum_y / [llength $spares]}]
  $spare_buffer setPlacementStatus PLACED
  detailed_placement
  utl::info FLW 938 "[llength $spares] spare flops on clknet_spare."
  return
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAF BUFFERS TO THEIR REGISTERS
# Where several gated trees cover the same registers, as under the skid's
# gates, the tree builder puts their leaf buffers on shared branch points and
# legalization lines them up in a column. In release 1.1 such buffers stood
# 20 to 26 um from their registers, and their leaf wires routed on M2 and M3
# at twice the resistance of the placement estimate (36 ps at SS there, 59.5
# ps at TT after extraction). A buffer that drives only registers, stands
# outside their bounding box and more than CLOCK_LEAF_REACH from their centre
# is moved to the centre. Registers that span CLOCK_RULE_SPAN or more hang
# from a trunk, and their buffer stays where it is, as do dummy loads.
set leaf_reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
set leaf_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    } elseif {![string match clkload* [$inst getName]]} {
      incr others
    }
  }
  if {$driver eq "" || $others || ![llength $registers]} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach inst $registers {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $registers]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  lassign [inst_center $driver] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= $leaf_reach} continue
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  if {$high_x - $low_x + $high_y - $low_y >= $::env(CLOCK_RULE_SPAN) * $dbu} continue
  if {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} continue
  set box [$driver getBBox]
  $driver setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
  $driver setPlacementStatus PLACED
  incr leaf_moves
}
utl::info FLW 939 "Moved $leaf_moves leaf clock buffers to their registers."

# CLOCK NET RULES
source [file join [file dirname [info script]] clock_rules.tcl]
prune_clock_rules $::env(CLOCK_RULE_SPAN)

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

# CLOCK SLEW
# The tree builder has no slew target of its own. Clock pins over
# CLOCK_SLEW_LIMIT at the slow corner are mended in rounds. Pins far from
# their driver get a repeater halfway along the wire, since there the wire's
# resistance sets the slew and a larger driver barely helps (the channel
# gates' clock pins stood 100 to 150 um from a level-1 BUFx24 at 115 ps). A
# nearer pin gets a larger driver. The limit lies below the sign-off limit at
# TT by the slow corner's ratio and a margin for the routed wire.
set clock_sizes {
  BUF {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_reach [expr {40 * $dbu}]
set repeater_cluster [expr {15 * $dbu}]
set repeaters 0

set_propagated_clock [all_clocks]
set clock_pins [get_pins -hierarchical {*/CLK */rclk */wclk}]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set over {}
  set worst {}
  foreach pin [concat $clock_pins [get_pins -quiet clkbuf_repeat_*/A]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(CLOCK_SLEW_LIMIT)} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set name [[$other getInst] getName]
        dict lappend over $name $iterm
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
          dict set worst $name $slew
        }
      }
    }
  }

  set upsized 0
  set added 0
  dict for {name sinks} $over {
    set driver [$block findInst $name]
    lassign [inst_center $driver] driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [inst_center [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $repeater_reach} {
        lappend far [list $iterm $x $y]
      }
    }

    # Repeaters, one for each group of far pins
    set driver_repeaters 0
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $repeater_cluster} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set net [$seed getNet]
      incr repeaters
      incr added
      incr driver_repeaters
      set buffer [odb::dbInst_create $block $repeater_master clkbuf_repeat_$repeaters]
      set repeated [odb::dbNet_create $block clknet_repeat_$repeaters]
      $repeated setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $repeated
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $repeated
      }
      set count [llength $group]
      $buffer setLocation [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]
      $buffer setPlacementStatus PLACED
      utl::info FLW 937 [format "%s repeats %s to %d clock pins, worst %.1f ps." [$buffer getName] [$net getName] $count [dict get $worst $name]]
    }
    if {$driver_repeaters} continue

    # Larger driver for near pins
    set master [[$driver getMaster] getName]
    set family [dict get $clock_sizes [string range $master 0 2]]
    set next [lindex $family [expr {[lsearch $family $master] + 1}]]
    if {$next eq ""} {
      utl::warn FLW 934 [format "%s (%s) drives clock pins at %.1f ps and has no larger size." $name $master [dict get $worst $name]]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $next]
    incr upsized
  }
  utl::info FLW 935 "Clock slew round $round: [dict size $over] drivers over $::env(CLOCK_SLEW_LIMIT) ps, $upsized upsized, $added repeaters added."
  if {!$upsized && !$added} break
}
global_connect
detailed_placement
estimate_parasitics -placement
set slews [lmap pin [concat $clock_pins [get_pins -quiet clkbuf_repeat_*/A]] {list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] [get_full_name $pin]}]
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  utl::info FLW 936 [format "Clock pin slew %.1f ps at %s." {*}$entry]
}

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
