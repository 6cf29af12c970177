set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
source $::env(PLATFORM_TCL)
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The two clocks are asynchronous, and every search would say so.
suppress_message STA 1010

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc
# (30 ps or more at SS). OpenSTA has no command that removes a driving cell, and
# neither set_input_transition nor set_drive overrides one, so the
# constraints are read from a copy without the set_driving_cell lines.
set source [open $::env(VIEWS_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      utl::error FLW 1005 "A set_driving_cell command spans lines in $::env(VIEWS_SDC)."
    }
  } else {
    lappend kept $line
  }
}
close $source
if {[string match *set_driving_cell* [join $kept \n]]} {
  utl::error FLW 1006 "$::env(VIEWS_SDC) sets a driving cell in a way the copy can't leave out."
}
set name [file rootname [file tail $::env(VIEWS_SDC)]]
set copy [open $out/${name}_no_drivers.sdc w]
puts $copy [join $kept \n]
close $copy

# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read, so the tree must be marked built first. Loads
# set by the constraints are timed only after the SPEF is read again.
set ::clock_tree_built 1
read_sdc $out/${name}_no_drivers.sdc
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
set library_file $out/rdu_top_$corner.lib
write_timing_model -library_name rdu_top_$corner -cell_name rdu_top $library_file

set model [open $library_file]
set text [read $model]
close $model

# CHECKS WITH THE BLOCK'S DERATES
# write_timing_model sets the derates aside, so its setup and hold values are
# nominal. A derate that the integrator puts on the instance reaches the
# model's delay arcs but never its checks, so every check is timed again here
# with the derates of the constraints and written over the nominal value.
# Paths through an SRAM are listed, since its Liberty is typical only.
proc sram_on {pins} {
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance ne "NULL" && [[$instance cell] name] eq "fakeregfile_64x64"} {
      return 1
    }
  }
  return 0
}

# Each check value of the model, as {pin clock role edge}.
proc model_checks {text} {
  set checks {}
  set role ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set role ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
      set role [expr {[regexp {^(setup|hold)_rising$} $type -> role] ? $role : ""}]
    } elseif {$role ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      lappend checks [list $pin $related $role $edge]
    }
  }
  return $checks
}

set derated {}
set sram_arcs {}
set kept 0
foreach key [model_checks $text] {
  lassign $key port clock role edge
  set side [expr {$role eq "setup" ? "max" : "min"}]
  set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side] 0]
  if {$end eq "" || ![$end is_check]} {
    incr kept
  } else {
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    set value [expr {$role eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
    dict set derated $key [format %.5f [expr {$value * 1e12}]]
    if {[sram_on [concat [[$end path] pins] [[$end target_clk_path] pins]]]} {
      lappend sram_arcs "$port $role $edge"
    }
  }
}

set lines {}
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set role ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    set role [expr {[regexp {^(setup|hold)_rising$} $type -> role] ? $role : ""}]
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$role ne "" && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
    set key [list $pin $related $role $edge]
    if {[dict exists $derated $key]} {
      set line "$head[dict get $derated $key]$tail"
      incr replaced
    }
  }
  lappend lines $line
}
if {$replaced != [dict size $derated]} {
  utl::error FLW 991 "[dict size $derated] derated checks but $replaced values replaced in $library_file."
}
set text [join $lines \n]
utl::info FLW 992 "Checks: $replaced timed with derates, $kept without a register check left nominal."

# Outputs whose clock-to-output path starts at or passes an SRAM.
foreach port [all_outputs] {
  set end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$end ne "" && [sram_on [[$end path] pins]]} {
    lappend sram_arcs "[get_name $port] clock_to_output"
  }
}
set record [open $out/sram_arcs.txt w]
puts $record [join $sram_arcs \n]
close $record
utl::info FLW 993 "[llength $sram_arcs] model arcs rest on the SRAM's typical Liberty."

# CLOCK TO OUTPUT
# The model's clock-to-output tables came out up to 25 ps above the block's
# own nominal timing at the loads of the constraints (run 011 at SS). Each
# table is shifted by the difference at its port's load, timed without the
# derates, which the integrator applies to these arcs.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeregfile_64x64]

proc interpolate {index values load} {
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index $i-1]
  set y0 [lindex $values $i-1]
  return [expr {$y0 + ([lindex $values $i] - $y0) * ($load - $x0) / ([lindex $index $i] - $x0)}]
}

set shifts {}
set lines {}
set role ""
set edge ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set role ""
    set edge ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    set role [expr {$type eq "rising_edge" ? "output" : ""}]
    set edge ""
  } elseif {$role ne "" && [regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> group]} {
    set edge [expr {[regexp {^cell_(rise|fall)$} $group -> edge] ? $edge : ""}]
    set index {}
  } elseif {$role ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail] && [llength $index]} {
    set values [split [string map {" " ""} $numbers] ,]
    set end [lindex [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max] 0]
    if {$end eq "" || ![$end is_output_delay]} {
      utl::error FLW 994 "No path to output $pin for its clock-to-output arc."
    }
    set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
    set shift [expr {[$end data_arrival_time] * 1e12 - [interpolate $index $values $load]}]
    dict set shifts "$pin $edge" $shift
    set line "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
    set index {}
  }
  lappend lines $line
}
set text [join $lines \n]
set sizes [lsort -real [dict values $shifts]]
utl::info FLW 995 [format "Clock to output: %d tables shifted by %.1f to %.1f ps." \
  [dict size $shifts] [lindex $sizes 0] [lindex $sizes end]]

# The model lists the supply ports as plain inputs. They are turned into
# supply pins so that the Liberty agrees with the abstract.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 976 "No nominal voltage in $library_file."
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set supply [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $role;\n    }"
  if {![regsub $pattern $text $replacement text]} {
    utl::error FLW 977 "Supply port $supply is not in $library_file."
  }
  append maps "  voltage_map ($supply, $level);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
set model [open $library_file w]
puts -nonewline $model $text
close $model
