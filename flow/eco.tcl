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

report_eco_slack start
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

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
# setup path of the cell below the setup margin is undone.
set hold_swaps 0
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
      set endpoint_slack [get_property [get_pins $endpoint] slack_min]
      if {$endpoint_slack >= $hold_margin} break
    }
  }
  sta::delays_invalid
  incr hold_swaps $swapped
  utl::info FLW 972 "Hold round $round: [llength $paths] endpoints within $hold_margin ps, $swapped cells swapped."
  if {!$swapped} break
}
report_eco_slack swaps

# HOLD CELLS
# Pins still short of the hold margin get a hold cell of their own, placed
# beside the pin and routed incrementally with the fillers taken out.
set short [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1]
if {[llength $short]} {
  remove_fillers
  free_hold_cells
  set hold_parasitics -placement
  set hold_stage eco
  global_route -start_incremental
  source [file join [file dirname [info script]] hold.tcl]
  detailed_placement
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  source [file join [file dirname [info script]] fill.tcl]
  filler_placement $::env(FILL_CELLS)
}
utl::info FLW 973 "ECO: $setup_swaps setup swaps, $hold_swaps hold swaps, [llength $short] endpoints given hold cells."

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
