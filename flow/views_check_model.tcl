set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set library_file $views/rdu_top_$corner.lib
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "VIEWS FAIL $message"
}

# A model arc may differ from the block's own timing by the larger of 8 ps and
# 2%. The model's setup and hold values are single numbers measured with ideal
# edges at its pins, while the block sees the slew of the driving cell that the
# constraints put on every data input, which moved the checks of run 011 by up
# to 6.6 ps. Clock-to-output values are read from tables by interpolation.
set tolerance_ps 8.0
set tolerance_ratio 0.02

# Inputs with their setup and hold to the ingress and merge registers, and
# outputs with clock to output.
set inputs {prod_valid[0] prod_value[64] prod_last[2] res_ready}
set outputs {res_value[0] res_value[63] res_valid prod_ready[0] prod_ready[2]}

# BLOCK TIMING
source $::env(PLATFORM_TCL)
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $views/rdu_top_$corner.spef

# The constraints are those of sign-off, except that the clock ports keep no
# driving cell. The model's arcs start at its clock pin, where the chip's own
# tree arrives.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
set count [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  utl::error FLW 987 "$::env(VIEWS_SDC) sets its driving cell on all inputs in $count lines, not one."
}
if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$} $text -> late_derate]} {
  utl::error FLW 988 "$::env(VIEWS_SDC) sets no late cell derate for the whole design."
}
set copy [open $::env(VIEWS_OUT)/constraints.sdc w]
puts $copy $text
close $copy

# The two clocks are asynchronous, and every search would say so.
suppress_message STA 1010

set ::clock_tree_built 1
read_sdc $::env(VIEWS_OUT)/constraints.sdc
read_spef $views/rdu_top_$corner.spef
set_propagated_clock [all_clocks]

# Setup or hold of one input edge, from the clock pin and the input pin, in ps.
proc block_check {port edge role} {
  set side [expr {$role eq "setup" ? "max" : "min"}]
  set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
  if {$end eq "" || ![$end is_check]} {
    return ""
  }
  # The path is measured from the pin that the port drives, so that the
  # driving cell's own delay stays outside, as it does for the model.
  set points [get_property $end points]
  set data [expr {([$end data_arrival_time] * 1e12 - [get_property [lindex $points 1] arrival]) * 1e-12}]
  set latency [$end target_clk_delay]
  set margin [$end margin]
  set value [expr {$role eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
  return [expr {$value * 1e12}]
}

# Latest clock to output of one output edge, in ps.
proc block_output {port edge} {
  set end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
  if {$end eq "" || ![$end is_output_delay]} {
    return ""
  }
  return [expr {[$end data_arrival_time] * 1e12}]
}

# MODEL
# The timing groups of one pin, as a list of {related type group index values}.
proc model_groups {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set groups {}
  set depth 0
  set group ""
  set index ""
  foreach line [split [string range $text $start end] \n] {
    if {[regexp {related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
      set index ""
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      lappend groups [list $related $type $group [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    set opens [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
    set closes [expr {[string length $line] - [string length [string map {"\}" ""} $line]]}]
    incr depth [expr {$opens - $closes}]
    if {$depth <= 0} {
      break
    }
  }
  return $groups
}

proc model_value {groups type group load} {
  foreach entry $groups {
    lassign $entry related entry_type entry_group index values
    if {$entry_type ne $type || $entry_group ne $group} continue
    if {![llength $index]} {
      return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  return ""
}

set source [open $library_file]
set model [read $source]
close $source

# COMPARISON
proc compare {arc model block scale} {
  if {$model eq "" || $block eq ""} {
    fail "rdu_top_$::corner.lib: $arc is missing from the [expr {$model eq "" ? "model" : "block's timing"}]"
    return
  }
  set expected [expr {$model * $scale}]
  set difference [expr {$expected - $block}]
  set allowed [expr {max($::tolerance_ps, $::tolerance_ratio * abs($block))}]
  set verdict [expr {abs($difference) <= $allowed ? "ok" : "off"}]
  puts [format "%-9s %-36s model %9.1f  block %9.1f  difference %7.1f  allowed %5.1f  %s" \
    $::corner $arc $expected $block $difference $allowed $verdict]
  if {$verdict ne "ok"} {
    fail "rdu_top_$::corner.lib: $arc is [format %.1f $expected] ps in the model and [format %.1f $block] ps in the block"
  }
}

foreach port $inputs {
  set groups [model_groups $model $port]
  foreach role {setup hold} {
    foreach edge {rise fall} {
      compare "$port $role $edge" [model_value $groups ${role}_rising ${edge}_constraint 0] \
        [block_check $port $edge $role] 1.0
    }
  }
}

# The delay arcs are nominal and take the chip's derate like any cell, so the
# model is compared at the late derate of the constraints.
foreach port $outputs {
  set groups [model_groups $model $port]
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  foreach edge {rise fall} {
    compare "clk to $port $edge ([format %.0f $load] fF)" [model_value $groups rising_edge cell_$edge $load] \
      [block_output $port $edge] $late_derate
  }
}

if {[llength $failures]} {
  utl::error FLW 989 "[llength $failures] arcs of rdu_top_$corner.lib are off the block's timing."
}
utl::info FLW 990 "rdu_top_$corner.lib agrees with the block's timing on [expr {4 * [llength $inputs] + 2 * [llength $outputs]}] arcs."
