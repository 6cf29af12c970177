set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "VIEWS FAIL $message"
}

# Messages from the timer while a command runs, as a list of lines.
proc warnings {script} {
  utl::teeStringBegin
  uplevel 1 $script
  return [lsearch -all -inline -regexp [split [utl::teeStringEnd] \n] {\[(WARNING|ERROR) (STA|ODB|ORD)-}]
}

# FILES
set names {rdu_top.gds rdu_top.lef rdu_top.v rdu_top_pg.v README.txt}
foreach mode $::env(VIEWS_MODES) {
  lappend names rdu_top_$mode.sdc
}
foreach corner $corners {
  lappend names rdu_top_$corner.lib rdu_top_$corner.spef
}
foreach name $names {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$name is missing or empty"
  }
}
if {[llength $failures]} {
  utl::error FLW 980 "[llength $failures] views are missing in $views."
}

# NETLIST
source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_verilog $views/rdu_top.v
link_design rdu_top
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "Netlist: [llength $ports] ports, [llength [get_cells *]] instances"
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
  if {![llength $signal_pins]} {
    fail "rdu_top.v: physical-only instance [$inst getName]"
    break
  }
}

# CONSTRAINTS
# The modes are read one after the other. Nothing is timed afterwards, so the
# constraints that the later modes replace do no harm.
foreach mode $::env(VIEWS_MODES) {
  foreach line [warnings {read_sdc $views/rdu_top_$mode.sdc}] {
    fail "rdu_top_$mode.sdc: $line"
  }
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {![llength $clocks]} {
    fail "rdu_top_$mode.sdc defines no clock"
  }
  puts "Constraints $mode: clocks $clocks"
}

# PORT BUDGETS
# Every port but the clocks has the budget of its interface, in ps, counted
# from its clock. Shift gives every port half the shift period.
proc budget {mode port} {
  if {$mode eq "shift"} {
    set delay 5000
  } elseif {[regexp {^(prod_|res_|rst_n$|scan_en$|scan_mode$|scan_(in|out)\[([0-9]|1[0-5])\]$)} $port]} {
    set delay [expr {[string match prod_* $port] ? 445 : 555}]
  } else {
    set delay 5000
  }
  set clock [expr {[regexp {^(reg_|scan_(in|out)\[16\]$)} $port] ? "reg_clk" : "clk"}]
  return [list $clock $delay]
}

foreach mode $::env(VIEWS_MODES) {
  set source [open $views/rdu_top_$mode.sdc]
  set found {}
  foreach line [split [read $source] \n] {
    if {![regexp {^set_(input|output)_delay\s} $line]} continue
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
        $line -> direction delay clock side port]} {
      fail "rdu_top_$mode.sdc: unparsed port delay: $line"
      continue
    }
    dict set found $port $side [list $clock [expr {round($delay)}]]
  }
  close $source
  set wrong 0
  foreach port $ports {
    if {$port in {clk reg_clk}} continue
    lassign [budget $mode $port] clock delay
    if {![dict exists $found $port max] || ![dict exists $found $port min]} {
      set problem "has no budget"
    } elseif {[dict get $found $port max] ne [list $clock $delay] || [lindex [dict get $found $port min] 1] != 0} {
      set problem "has [dict get $found $port max] (min [dict get $found $port min]), not $clock $delay"
    } else {
      continue
    }
    incr wrong
    if {$wrong <= 5} {
      fail "rdu_top_$mode.sdc: port $port $problem"
    }
  }
  if {$wrong > 5} {
    fail "rdu_top_$mode.sdc: [expr {$wrong - 5}] more ports off their budgets"
  }
  puts "Budgets $mode: [dict size $found] ports, $wrong off the specification"
}

# ABSTRACT
read_lef -library $views/rdu_top.lef
set master [[ord::get_db] findMaster rdu_top]
if {$master eq "NULL"} {
  utl::error FLW 981 "rdu_top.lef has no macro rdu_top."
}
set signal_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies [$mterm getSigType] $mterm
  } else {
    lappend signal_pins [$mterm getName]
  }
}
puts "Abstract: [llength $signal_pins] signal pins, supplies [dict keys $supplies]"
foreach port $ports {
  if {$port ni $signal_pins} {
    fail "rdu_top.lef: no pin for port $port"
  }
}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    fail "rdu_top.lef: pin $pin is not a port of the netlist"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fail "rdu_top.lef: no $type pin"
  }
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $obstructed} {
    fail "rdu_top.lef: no obstruction on [$layer getName]"
  }
}

# A supply pin under an obstruction of its own layer can't be joined.
foreach mterm [concat {*}[dict values $supplies]] {
  foreach mpin [$mterm getMPins] {
    foreach pin_box [$mpin getGeometry] {
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq [$pin_box getTechLayer]
            && [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax]
            && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
          fail "rdu_top.lef: an obstruction covers supply pin [$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# TIMING MODELS
# The first clock-to-output value of each output, from the file itself.
proc clock_to_output {file} {
  set values {}
  set source [open $file]
  set pin ""
  set edge 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {$edge && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
      if {![dict exists $values $pin]} {
        dict set values $pin $value
      }
      set edge 0
    }
  }
  close $source
  return $values
}

foreach corner $corners {
  set file $views/rdu_top_$corner.lib
  foreach line [warnings {read_liberty $file}] {
    fail "rdu_top_$corner.lib: $line"
  }
  set cell [get_lib_cells -quiet rdu_top_$corner/rdu_top]
  if {$cell eq ""} {
    fail "rdu_top_$corner.lib: no cell rdu_top in library rdu_top_$corner"
    continue
  }
  set pins [lmap pin [get_lib_pins rdu_top_$corner/rdu_top/*] {get_name $pin}]
  foreach port $ports {
    if {$port ni $pins} {
      fail "rdu_top_$corner.lib: no pin for port $port"
    }
  }
  set source [open $file]
  set text [read $source]
  close $source
  foreach type {rising_edge setup_rising hold_rising} {
    set count($corner,$type) [regexp -all "timing_type : $type;" $text]
    if {!$count($corner,$type)} {
      fail "rdu_top_$corner.lib: no $type arc"
    }
  }
  set arcs($corner) [clock_to_output $file]
  puts "Liberty $corner: [llength $pins] pins, $count($corner,rising_edge) clock-to-output,\
    $count($corner,setup_rising) setup and $count($corner,hold_rising) hold arcs"
}

# Each clock-to-output arc must be faster at each faster corner, which fails
# when a view was written with several corners loaded.
foreach {faster slower} {fast typical typical slow} {
  if {![info exists arcs($faster)] || ![info exists arcs($slower)]} continue
  if {[dict keys $arcs($faster)] ne [dict keys $arcs($slower)]} {
    fail "rdu_top_$faster.lib and rdu_top_$slower.lib time different outputs"
    continue
  }
  set inverted 0
  dict for {pin value} $arcs($faster) {
    if {$value >= [dict get $arcs($slower) $pin]} {
      incr inverted
      if {$inverted <= 5} {
        fail "clock to $pin: $faster $value ps is not below $slower [dict get $arcs($slower) $pin] ps"
      }
    }
  }
  if {$inverted > 5} {
    fail "[expr {$inverted - 5}] more outputs are not faster at $faster than at $slower"
  }
}
foreach pin {res_valid prod_ready[0] reg_ack} {
  puts "Clock to $pin at the smallest load:[join [lmap corner $corners {format " %s %s ps" $corner [dict get $arcs($corner) $pin]}] ,]"
}

# PARASITICS
# A driver with no load needs no parasitics (unused inputs, clock tree dummy
# loads). Every other driver must be annotated.
set block [ord::get_db_block]

# The database escapes the brackets of flattened instance names, the timer does not.
proc find_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set split [string last / $name]
  set escaped [string map {[ \\[ ] \\]} [string range $name 0 $split-1]][string range $name $split end]
  foreach candidate [list $name $escaped] {
    set iterm [$::block findITerm $candidate]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

foreach corner $corners {
  set file $views/rdu_top_$corner.spef
  set source [open $file]
  set header [read $source 2000]
  close $source
  if {![regexp {\*DESIGN\s+"rdu_top"} $header]} {
    fail "rdu_top_$corner.spef: not a SPEF of rdu_top"
    continue
  }
  foreach line [warnings {read_spef $file}] {
    fail "rdu_top_$corner.spef: $line"
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set drivers 0
  set missing 0
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr drivers
    set net [find_net $name]
    if {$net eq ""} {
      fail "rdu_top_$corner.spef: driver $name is not in the netlist"
      continue
    }
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set outputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
    if {[llength $loads] + [llength $outputs]} {
      incr missing
      if {$missing <= 5} {
        fail "rdu_top_$corner.spef: no parasitics on net [$net getName]"
      }
    }
  }
  if {$missing > 5} {
    fail "rdu_top_$corner.spef: [expr {$missing - 5}] more loaded nets without parasitics"
  }
  puts "SPEF $corner: $drivers unannotated drivers, $missing of them with loads"
}

if {[llength $failures]} {
  utl::error FLW 982 "[llength $failures] view checks failed in $views."
}
utl::info FLW 983 "Views in $views passed their checks."
