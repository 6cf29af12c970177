# PORT REGISTER ARRIVAL
# Sign-off's clocks check holds every register on a port path within 5% of
# the period of the mean clock arrival at the registers. Run 023's tree
# clocked two row-table registers of channel 1 62.4 ps after the mean at SS
# (limit 55.6 ps), behind two of the tree builder's delay buffers. A port
# register later than the limit less ECO_PORT_MARGIN has the clock cells of
# its path moved to the next faster threshold, one at a time from the
# register back towards the root, until it is inside. Swaps below the
# register's own clock gate move that gate's registers alone. The session
# holds the slow corner alone, as sign-off's does: with both corners loaded
# the arrivals mix, and run 023's layout then read dozens of registers past
# the limit where sign-off read two.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source [file join [file dirname [info script]] setup.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 958 "Port register arrivals are read at the slow corner alone; CORNERS is '$::env(CORNERS)'."
}
# The functional mode file holds scan_en at 0, as sign-off's func mode does;
# the flow's own file leaves it free, and every scan flop's SE would then
# count as a port path.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(ECO_SPEF_DIR)/SS.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PORT REGISTERS
set port_limit [expr {(0.05 * [get_property [get_clocks clk] period] - $::env(ECO_PORT_MARGIN)) * 1e-12}]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk reg_clk} ? [continue] : $port}}]
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path startpoint]]
}
set port_registers [dict create]
foreach name [lsort -unique $port_pins] {
  set inst [file dirname $name]
  if {[regexp {^(SDFH|DFF)} [get_property [get_cells $inst] ref_name]]} {
    dict set port_registers $inst 1
  }
}

# Lateness past the limit of every port register, in seconds
proc port_lateness { registers limit } {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex [dict values $means] 0]
  set late [dict create]
  dict for {pin corners} $pins {
    set register [file dirname [sta::get_full_name $pin]]
    if {[dict exists $registers $register]} {
      dict set late $register [expr {[lindex [dict values $corners] 0] - $mean - $limit}]
    }
  }
  return $late
}

proc swap_faster { cell } {
  set master [get_property [get_cells $cell] ref_name]
  foreach {from to} {R L L SL} {
    if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" target] && [get_lib_cells -quiet */$target] ne ""} {
      replace_cell [get_cells $cell] $target
      return $master
    }
  }
  return ""
}

# SWAPS
# A swap high in the tree moves the mean with the register, so the walk
# stops at the first swap that gains less than 0.5 ps, and undoes it.
set late [port_lateness $port_registers $port_limit]
set late_registers {}
dict for {register lateness} $late {
  if {$lateness > 0} {
    lappend late_registers $register
  }
}
set swaps 0
foreach register $late_registers {
  set lateness [dict get $late $register]
  if {$lateness <= 0} continue
  set net [get_nets -of_objects [get_pins $register/CLK]]
  while {$lateness > 0} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set cell [get_full_name [$driver instance]]
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(BUF|ICG)} $master]} break
    set old_master [swap_faster $cell]
    if {$old_master ne ""} {
      sta::delays_invalid
      set now [port_lateness $port_registers $port_limit]
      if {$lateness - [dict get $now $register] < 0.5e-12} {
        replace_cell [get_cells $cell] $old_master
        sta::delays_invalid
        break
      }
      set late $now
      set lateness [dict get $late $register]
      incr swaps
      utl::info FLW 959 [format "%s from %s for %s, %.1f ps past the limit." $cell $old_master $register [expr {$lateness * 1e12}]]
      continue
    }
    set net [get_nets -of_objects [get_pins $cell/[expr {[string match ICG* $master] ? "CLK" : "A"}]]]
  }
}
set late [port_lateness $port_registers $port_limit]
set worst [tcl::mathfunc::max {*}[dict values $late]]
utl::info FLW 957 [format "Port registers: %d on clk, %d past the limit less %s ps, %d clock cells swapped, latest now %.1f ps past it." \
  [dict size $port_registers] [llength $late_registers] $::env(ECO_PORT_MARGIN) $swaps [expr {$worst * 1e12}]]

write_db $::env(ECO_RESULT_ODB)
