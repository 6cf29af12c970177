# ROUTED DATABASE AND SIGN-OFF PARASITICS
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source [file join [file dirname [info script]] setup.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

# The mode file is read twice, since its port budgets count from the clock
# arrivals, which exist only with propagated clocks and parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# PASSES
# The stage runs this script up to twice. The swaps pass makes every change
# that keeps the route: threshold and delay-cell swaps, and slew buffers only
# if a pin is over the limit. The hold pass runs only when a session with
# the fast corner alone, as sign-off reads it (flow/eco_check.tcl), still
# reads hold below the hold margin: its endpoints, listed in ECO_HOLD_ENDS,
# get hold cells in a routed round. With both corners loaded, the port budgets count
# from a register near the mean arrival at both corners, not at the fast
# corner alone: on run 018's layout this session read a scan input's hold
# at +0.30 ps where sign-off read -0.03 ps.
set eco_pass $::env(ECO_PASS)
if {$eco_pass ni {swaps hold}} {
  utl::error FLW 976 "ECO_PASS is '$eco_pass', not swaps or hold."
}

proc report_eco_slack { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  utl::info FLW 970 [format "ECO %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)." \
    $label [expr {$setup * 1e12}] $setup_ends [expr {$hold * 1e12}] $hold_ends]
}

# Cells of a data path, launch register included, clock tree left out.
proc path_cells { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name in $cells} continue
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} continue
    if {[string match ICG* $master] || [regexp {(^|/)(clkbuf|clkload|delaybuf)} $name]} continue
    lappend cells $name
  }
  return $cells
}

proc swap_vt { name from to } {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" target]} {
    return 0
  }
  if {[get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  replace_cell $inst $target
  return 1
}

# CAPTURE CLOCK LEAF
# Where no data cell of a hold path can be slowed (every one already at the
# slowest threshold), the buffer that drives the capture register's clock
# pin moves to the next faster threshold, which keeps its footprint, pins
# and route, and clocks the leaf's registers a few ps earlier. This is
# useful skew, used here for hold alone: the swap stands only if the
# endpoint gains, and if every register on the leaf keeps its output hold
# at the hold margin and its data inputs' setup at the setup margin.
# Run 018's one miss, scan_in[5] through its port buffer (RVT) to the scan
# input of an RVT flop, had no data cell left to slow: its leaf buffer from
# LVT to SLVT took it from -0.03 to +2.46 ps at FF alone (run 020). A
# same-size hold cell in place of the port buffer was tried first and
# opened the net, since the route met the old cell's output pin outside the
# new one's (run 020).
proc leaf_slacks { net } {
  set hold 1e9
  set setup 1e9
  foreach sink [get_pins -quiet -of_objects $net -filter "direction==input"] {
    foreach pin [get_pins -of_objects [$sink instance]] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
          set hold [expr {min($hold, $slack)}]
        }
      } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set setup [expr {min($setup, $slack)}]
        }
      }
    }
  }
  return [list $hold $setup]
}

proc swap_capture_leaf { endpoint } {
  global hold_margin setup_margin
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    return 0
  }
  set clock_pins {}
  foreach other [get_pins -of_objects [$pin instance] -filter "direction==input"] {
    if {[get_property $other is_clock]} {
      lappend clock_pins $other
    }
  }
  # Registers only: a macro with several clock pins is left alone.
  if {[llength $clock_pins] != 1} {
    return 0
  }
  set clock_pin [lindex $clock_pins 0]
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set name [get_full_name [$driver instance]]
  if {![string match BUF* [get_property [$driver instance] ref_name]]} {
    return 0
  }
  set before [get_property $pin slack_min]
  if {$before >= $hold_margin} {
    return 0
  }
  if {[swap_vt $name R L]} {
    set undo {L R}
  } elseif {[swap_vt $name L SL]} {
    set undo {SL L}
  } else {
    return 0
  }
  lassign [leaf_slacks $net] hold setup
  set after [get_property $pin slack_min]
  if {$after <= $before || $hold < $hold_margin || $setup < $setup_margin} {
    swap_vt $name {*}$undo
    return 0
  }
  utl::info FLW 977 [format "Hold: clock leaf %s to %s for %s, %.2f to %.2f ps; leaf registers' worst output hold %.1f ps, input setup %.1f ps." \
    $name [get_property [$driver instance] ref_name] $endpoint $before $after $hold $setup]
  return 1
}

report_eco_slack start
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

set setup_swaps 0
set hold_swaps 0
set leaf_swaps 0
set slew_swaps 0
set slew_nets {}
if {$eco_pass eq "swaps"} {
  # SETUP BY THRESHOLD SWAPS
  # Cells on paths short of the margin at either corner are moved to the next
  # faster threshold (RVT, LVT, SLVT). A swap keeps the footprint and the pins,
  # so the route and the extracted wires stay valid.
  set setup_swaps 0
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    set cells {}
    foreach path $paths {
      foreach name [path_cells $path] {
        if {$name ni $cells} {
          lappend cells $name
        }
      }
    }
    set swapped 0
    foreach name $cells {
      if {[swap_vt $name R L] || [swap_vt $name L SL]} {
        incr swapped
      }
    }
    sta::delays_invalid
    incr setup_swaps $swapped
    utl::info FLW 971 "Setup round $round: [llength $paths] endpoints within $setup_margin ps, $swapped cells swapped."
    if {!$swapped} break
  }

  # HOLD BY THRESHOLD SWAPS
  # Cells on paths short of the hold margin at either corner are moved to the
  # next slower threshold, nearest the endpoint first. A swap that takes any
  # setup path of the cell below the setup margin is undone. An endpoint none
  # of whose data cells could move in a round tries its clock leaf.
  set hold_swaps 0
  set leaf_swaps 0
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1]
    if {![llength $paths]} break
    # Path ends die with the first swap, so their cells are listed first.
    set ends {}
    foreach path $paths {
      lappend ends [get_full_name [get_property $path endpoint]] [lreverse [path_cells $path]]
    }
    set swapped 0
    foreach {endpoint cells} $ends {
      set met 0
      set moved 0
      foreach name $cells {
        set pins [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        if {[swap_vt $name SL L]} {
          set undo {L SL}
        } elseif {[swap_vt $name L R]} {
          set undo {R L}
        } else {
          continue
        }
        set cell_slack [expr {min([join [lmap pin $pins {get_property $pin slack_max}] ,])}]
        if {$cell_slack < $setup_margin} {
          swap_vt $name {*}$undo
          continue
        }
        incr swapped
        incr moved
        set endpoint_slack [get_property [get_pins $endpoint] slack_min]
        if {$endpoint_slack >= $hold_margin} {
          set met 1
          break
        }
      }
      if {!$met && !$moved && [swap_capture_leaf $endpoint]} {
        incr swapped
        incr leaf_swaps
      }
    }
    sta::delays_invalid
    incr hold_swaps $swapped
    utl::info FLW 972 "Hold round $round: [llength $paths] endpoints within $hold_margin ps, $swapped cells swapped."
    if {!$swapped} break
  }
  report_eco_slack swaps

  # SLEW ON EXTRACTED WIRES
  # The flow repairs slew on placement and global-route estimates, which read
  # some nets far lighter than their routed wires: a BUFx24 net of 121 loads
  # came to 388 ps at FF against an estimate under 256 ps, and four nets that
  # an SDFHx1 drives over 31 to 93 um to 324-331 ps (run 015). Pins over the
  # limit less ECO_SLEW_MARGIN percent, read on the extracted parasitics, are
  # listed here net by net.
  proc slew_pins { limit } {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} continue
      if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin slew]} {
        utl::error FLW 962 "Slew report line not understood: $line"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
    return $pins
  }

  # Pins of a net that a buffer may take: inputs of instances.
  proc net_loads { net } {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    return $loads
  }

  proc pin_location { pin } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # Groups of at most size loads, by halving the longer side of their spread.
  proc split_loads { loads size } {
    if {[llength $loads] <= $size} {
      return [list $loads]
    }
    set points {}
    foreach pin $loads {
      lappend points [list $pin {*}[pin_location $pin]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
      [split_loads [lrange $sorted $half end] $size]]
  }

  proc centroid { loads } {
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  }

  set slew_limit 320.0
  set slew_target [expr {$slew_limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  utl::info FLW 966 "Slew on extracted wires before driver swaps: [llength [slew_pins $slew_limit]] pins over $slew_limit ps."

  # DRIVER SWAPS FOR SLEW
  # The driver of each net with a pin over the limit less the margin first
  # moves to the next faster threshold, which keeps the footprint and the
  # route. A swap that takes a hold path through the driver below the hold
  # margin is undone.
  set slew_swaps 0
  for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    foreach pin [slew_pins $slew_target] {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set name [get_full_name [$driver instance]]
        if {$name ni $drivers} {
          lappend drivers $name
        }
      }
    }
    set_max_transition $slew_limit [current_design]
    set swapped 0
    foreach name $drivers {
      if {[swap_vt $name R L]} {
        set undo {L R}
      } elseif {[swap_vt $name L SL]} {
        set undo {SL L}
      } else {
        continue
      }
      set pins [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      set cell_hold [expr {min([join [lmap pin $pins {get_property $pin slack_min}] ,])}]
      if {$cell_hold < $hold_margin} {
        swap_vt $name {*}$undo
        continue
      }
      incr swapped
    }
    sta::delays_invalid
    incr slew_swaps $swapped
    utl::info FLW 967 "Slew round $round: [llength $drivers] drivers of nets over $slew_target ps, $swapped swapped."
    if {!$swapped} break
  }

  set over_limit [llength [slew_pins $slew_limit]]
  set slew_nets {}
  foreach pin [slew_pins $slew_target] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$net ni $slew_nets} {
      lappend slew_nets $net
    }
  }
  set_max_transition $slew_limit [current_design]
  utl::info FLW 963 [format "Slew on extracted wires: %d pins over %.0f ps, %d nets with pins over %.0f ps." \
    $over_limit $slew_limit [llength $slew_nets] $slew_target]
  # A routed round reroutes the whole die (iterations of 42 to 45 minutes and
  # 43.5 GB in run 017), so it is started for slew only when a pin is still
  # over the limit itself after the driver swaps; it then takes every net over
  # the limit less the margin.
  if {!$over_limit} {
    set slew_nets {}
  }
}

# HOLD CELLS
# Hold cells need a routed round, which reroutes the whole die (run 017), and
# the cells are sized on placement parasitics, which read hold about 14 ps
# worse than the extraction (run 015). So they go in only in the hold pass,
# on the endpoints that the fast corner alone reads below the hold margin
# after the swaps pass, each with its shortfall against the margin.
set short {}
if {$eco_pass eq "hold"} {
  set file [open $::env(ECO_HOLD_ENDS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line] || [string match "worst *" $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.eE+]+)$} $line -> pin slack]} {
      utl::error FLW 978 "Hold list line not understood: $line"
    }
    lappend short $pin [expr {$hold_margin - $slack}]
  }
  close $file
  if {![llength $short]} {
    utl::error FLW 979 "The hold pass was started with an empty list ($::env(ECO_HOLD_ENDS))."
  }
}

# ROUTED EDITS
# Slew buffers and hold cells are added in one round: fillers out, the
# edits, legalization of the new cells with every other cell locked, the
# wires of each net whose pins changed destroyed, and an incremental global
# and detailed route. The detailed router keeps every net that still has
# its wires and routes only those without, but it visits every tile of the
# die in each of its first three iterations, and from the fourth it may rip
# up any net beside a violation. The DEF before and after the round shows
# which other nets' wires changed.
set slew_buffers 0
set edited {}
if {[llength $slew_nets] || [llength $short]} {
  write_def $::env(ECO_DIR)/round_before.def
  set round_start [clock seconds]
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental -allow_congestion
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # A net with many loads gets a buffer for each group of at most 24 loads,
  # placed among them; a net with few loads gets one buffer beside its driver,
  # which then drives a short wire.
  foreach net $slew_nets {
    set loads [net_loads [get_nets $net]]
    if {![llength $loads]} continue
    if {[llength $loads] > 24} {
      foreach group [split_loads $loads 24] {
        incr slew_buffers
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $group -location [centroid $group] \
          -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
      }
    } else {
      set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] 0]
      set location [expr {$driver eq "" ? [centroid $loads] : [pin_location $driver]}]
      incr slew_buffers
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    }
    utl::info FLW 964 "Slew buffers on $net: [llength $loads] loads."
  }

  # Each listed pin gets one hold cell of its own, as flow/hold.tcl gives
  # them, where the slow corner leaves setup room for it.
  free_hold_cells
  set hold_cells 0
  foreach {pin_name need} $short {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      utl::warn FLW 981 "No hold cell at $pin_name: not an instance's input pin."
      continue
    }
    if {[get_property $pin slack_max] < 3 * $need + 50} {
      utl::warn FLW 980 [format "No hold cell at %s: setup %.1f ps leaves no room for %.1f ps." \
        $pin_name [get_property $pin slack_max] $need]
      continue
    }
    set cell [expr {$need > 40 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    incr hold_cells
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_eco_$hold_cells \
      -net_name hold_eco_net_$hold_cells
  }

  # Cells that are new or have another master move; the others are locked.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend edited $inst
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }

  set touched {}
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getName] ni $touched} {
        lappend touched [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  utl::info FLW 965 "Routed edits: [llength $edited] new or resized cells, [llength $touched] nets rerouted."
  set file [open $::env(ECO_DIR)/round_nets.txt w]
  puts $file [join $touched "\n"]
  close $file

  # Without guides the router leaves a net open and still reports no
  # violations, so the incremental global route must give every new net its
  # guides, and the round ends with an open-net check.
  global_route -end_incremental -allow_congestion
  # The router can stop with DRT-1231 (a pin without an access point) on a
  # net that no edit touched, as it did in run 017 on a scan enable pin. The
  # wires of that pin's net are destroyed too and the route is run again.
  set_thread_count $::env(ROUTE_THREADS)
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 2 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    set pin_name [string map {\\ {}} $pin_name]
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 968 "Detailed route stopped at $pin_name without an access point; wires of [$net getName] destroyed, route again."
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 969 "The ECO round left nets open."
  }
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
  close $status
  utl::info FLW 982 [format "Routed round: %d min %d s, process peak %.1f GB." \
    [expr {([clock seconds] - $round_start) / 60}] [expr {([clock seconds] - $round_start) % 60}] [expr {$peak_kb / 1048576.0}]]
  write_def $::env(ECO_DIR)/round_after.def
  source [file join [file dirname [info script]] fill.tcl]
  filler_placement $::env(FILL_CELLS)
}
utl::info FLW 973 "ECO $eco_pass pass: $setup_swaps setup swaps, $hold_swaps hold swaps ($leaf_swaps clock leaves), $slew_swaps slew swaps, [expr {[llength $short] / 2}] endpoints listed for hold cells, $slew_buffers slew buffers."

report_eco_slack end
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

# HOLD CELLS ON SETUP PATHS
# Each hold cell on the hundred worst setup paths, with its delay there.
set listed 0
set failing 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [expr {[get_property $pin is_port] ? "" : [$pin instance]}]
    if {$inst ne "" && [string match HB* [get_property $inst ref_name]] && [get_property $pin direction] eq "output"} {
      incr listed
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
      }
      utl::info FLW 974 [format "Hold cell %s (%s) on the setup path to %s: %.1f ps of %.1f ps slack." \
        [get_full_name $inst] [get_property $inst ref_name] [get_full_name [get_property $path endpoint]] \
        [expr {[get_property $point arrival] - [get_property $previous arrival]}] $slack]
    }
    set previous $point
  }
}
utl::info FLW 975 "Hold cells on the hundred worst setup paths: $listed, $failing of them on failing paths."

source [file join [file dirname [info script]] vt_share.tcl]
write_db $::env(ECO_RESULT_ODB)

# FLOW ESTIMATE OF THE SAME DATABASE
# Placement estimates replace the extracted parasitics here, for the
# correlation with sign-off's timing above.
estimate_parasitics -placement
report_eco_slack estimate
