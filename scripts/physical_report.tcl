foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set corner $::env(OWN_CORNER)

# CELLS AND AREA
set cells 0
set slvt 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu [$block getDbUnitsPerMicron]
puts "placed_cells $cells"
puts "slvt_cells $slvt"
puts [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts [format "core_area_um2 %.1f" [expr {$core_area / $dbu / $dbu}]]
puts [format "utilisation_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# CLOCK SINKS BY TREE
# Each tree is walked from its root net through buffers, inverters and leaf gates. The walk from clk
# stops at the channel gates, whose own trees are walked separately.
proc walk {root stops} {
  set sinks [dict create]
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$name in $stops} continue
      if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        dict set sinks "$name/$pin" sram
      } elseif {$pin eq "CLK"} {
        dict set sinks "$name/$pin" register
      }
    }
  }
  return $sinks
}

# The database keeps the brackets of flattened names escaped, the timer does not.
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_channel\[\d+\]\.u_channel/u_gate/u_icg$} $name]} {
    dict set gates $name $inst
  }
}
if {![dict size $gates]} {
  error "no channel clock gate gen_channel\[c\].u_channel/u_gate/u_icg in the database"
}
set group_of [dict create]
foreach {port tree} {clk free reg_clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  dict for {pin kind} [walk [$bterm getNet] [dict keys $gates]] {
    dict set group_of $pin "${tree}_$kind"
  }
}
dict for {gate inst} $gates {
  regexp {gen_channel\[(\d+)\]} $gate -> channel
  dict for {pin kind} [walk [[$inst findITerm GCLK] getNet] {}] {
    dict set group_of $pin "channel${channel}_$kind"
  }
}

# PARASITICS AND CONSTRAINTS
if {$::env(OWN_SPEF) eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  read_spef $::env(OWN_SPEF)
}
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# ARRIVALS
# Late rising arrivals at the clock pins, with the constraints' derates.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set arrivals [dict create]
set arrival_of [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "name =~ *clk"]] {
  set name [string map {\\ {}} [get_full_name $pin]]
  dict set arrival_of $name [arrival $pin]
  if {[dict exists $group_of $name]} {
    dict lappend arrivals [dict get $group_of $name] [dict get $arrival_of $name]
  }
}

proc report_group {label values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts "${label}_pins $count"
  puts [format "${label}_insertion_ps %.1f" $mean]
  puts [format "${label}_insertion_min_ps %.1f" $low]
  puts [format "${label}_insertion_max_ps %.1f" $high]
  puts [format "${label}_skew_ps %.1f" [expr {$high - $low}]]
  return $mean
}

set expected {free_register reg_clk_register}
foreach gate [dict keys $gates] {
  regexp {gen_channel\[(\d+)\]} $gate -> channel
  lappend expected channel${channel}_register channel${channel}_sram
}
foreach group $expected {
  if {![dict exists $arrivals $group]} {
    error "no clock pins in group $group"
  }
}
dict for {group values} $arrivals {
  set mean($group) [report_group "clock_${corner}_$group" $values]
}
foreach gate [dict keys $gates] {
  regexp {gen_channel\[(\d+)\]} $gate -> channel
  puts [format "clock_${corner}_channel${channel}_sram_offset_ps %.1f" [expr {$mean(channel${channel}_sram) - $mean(channel${channel}_register)}]]
}

# PORT REGISTERS
# Registers that capture from a product or result input, or launch to such an output.
set inputs [get_ports {prod_valid* prod_value* prod_row* prod_last* res_ready}]
set outputs [get_ports {prod_ready* res_valid res_value* res_row* res_channel*}]
set port_arrivals [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set clock_pin [regsub {/[^/]+$} [string map {\\ {}} [get_full_name $pin]] /CLK]
  if {[dict exists $arrival_of $clock_pin]} {
    dict set port_arrivals $clock_pin [dict get $arrival_of $clock_pin]
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $arrival_of $name]} {
    dict set port_arrivals $name [dict get $arrival_of $name]
  }
}
if {[dict size $port_arrivals] == 0} {
  error "no registers found on the product and result ports"
}
set values [dict values $port_arrivals]
set mean_port [report_group "clock_${corner}_port" $values]
puts [format "clock_${corner}_port_early_ps %.1f" [expr {$mean_port - [tcl::mathfunc::min {*}$values]}]]
puts [format "clock_${corner}_port_late_ps %.1f" [expr {[tcl::mathfunc::max {*}$values] - $mean_port}]]
# CLOCK PIN SLEW
# Register, clock gate and SRAM clock pins, worst ten listed.
set slews {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */CLK -filter "direction == input"] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "name =~ *clk"]] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $slews $name]} continue
  dict set slews $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set worst_slews [lsort -real -decreasing -stride 2 -index 1 $slews]
puts [format "clock_${corner}_slew_max_ps %.1f" [lindex $worst_slews 1]]
puts "clock_${corner}_slew_pins [dict size $slews]"
foreach {name slew} [lrange $worst_slews 0 19] {
  puts [format "  clock pin slew %.1f ps %s" $slew $name]
}

# ADDER LOOP
# From the result register through the bypass select into the first stage's
# exponent compare and swap, in each channel.
foreach gate [dict keys $gates] {
  regexp {gen_channel\[(\d+)\]} $gate -> channel
  set results {}
  set stage1 {}
  foreach cell [all_registers] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[string first "gen_channel\[$channel\].u_channel/u_fadd/" $name] != 0} continue
    if {[regexp {/u_fadd/out_sum} $name]} {
      lappend results $cell
    } elseif {[regexp {/u_fadd/stage1_(large|small|exponent_difference)} $name]} {
      lappend stage1 $cell
    }
  }
  if {![llength $results] || ![llength $stage1]} {
    error "no result or first-stage registers in channel $channel"
  }
  foreach {kind side} {setup max hold min} {
    set path [find_timing_paths -from $results -to $stage1 -path_delay $side -group_path_count 1]
    if {![llength $path]} {
      error "no adder loop path in channel $channel"
    }
    set launch [regsub {/[^/]+$} [string map {\\ {}} [get_full_name [get_property $path startpoint]]] /CLK]
    set capture [regsub {/[^/]+$} [string map {\\ {}} [get_full_name [get_property $path endpoint]]] /CLK]
    set launch_arrival [dict get $arrival_of $launch]
    set capture_arrival [dict get $arrival_of $capture]
    puts [format "loop_${corner}_channel${channel}_${kind}_ps %.1f" [get_property $path slack]]
    puts [format "loop_${corner}_channel${channel}_${kind}_skew_ps %.1f" [expr {$capture_arrival - $launch_arrival}]]
    puts [format "  loop %s channel %d: %s (%.1f ps) to %s (%.1f ps)" $kind $channel $launch $launch_arrival $capture $capture_arrival]
  }
}
puts "PHYSICAL REPORT DONE"
