# START DATABASE AND SIGN-OFF PARASITICS
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_ECO_START_ODB)
source [file join [file dirname [info script]] setup.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Signal connections of every net, instance pins as INST/PIN and ports as
# PIN NAME. Supply nets are left out.
proc net_connections { } {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN [$bterm getName]"
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Spares and version ties are dont_touch, and so are the cluster tie nets;
# odb refuses to connect their pins while the flag is set. Each edit clears
# the flags of what it touches and restore_dont_touch sets them again.
set dont_touch {}
proc allow_edit { args } {
  global dont_touch
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend dont_touch $object
    }
  }
}

proc restore_dont_touch { } {
  global dont_touch
  foreach object $dont_touch {
    $object setDoNotTouch 1
  }
  set dont_touch {}
}

proc signal_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  utl::error FLW 1010 "[$inst getName] has no signal pin of direction $direction."
}

proc centre { object } {
  set box [expr {[string match *dbITerm* $object] ? [[$object getInst] getBBox] : [$object getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DEF AND CONNECTIONS BEFORE THE CHANGE
set eco_dir $::env(METAL_ECO_DIR)
write_def $eco_dir/round_before.def
set before [net_connections]
set round_start [clock seconds]

source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -allow_congestion

# WORST HOLD ENDPOINT AT FF
# The list is that of flow/eco_check.tcl with the fast corner alone, which
# is how sign-off reads hold. The session below has both corners loaded and
# is used for the setup side and for the gain.
set worst_name ""
set worst_slack 1e9
set file [open $::env(METAL_ECO_HOLD_ENDS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "worst *" $line]} continue
  if {![regexp {^(\S+)\s+([-0-9.eE+]+)$} $line -> name slack]} {
    utl::error FLW 1011 "Hold list line not understood: $line"
  }
  if {$slack < $worst_slack} {
    set worst_name $name
    set worst_slack $slack
  }
}
close $file
if {$worst_name eq ""} {
  utl::error FLW 1012 "No hold endpoint listed in $::env(METAL_ECO_HOLD_ENDS)."
}

set end_pin [get_pins -quiet $worst_name]
if {$end_pin ne ""} {
  set load [sta::sta_to_db_pin $end_pin]
} else {
  set end_pin [get_ports -quiet $worst_name]
  if {$end_pin eq ""} {
    utl::error FLW 1013 "Hold endpoint $worst_name is neither a pin nor a port."
  }
  set load [$block findBTerm [get_full_name $end_pin]]
}
set end_net [$load getNet]
utl::info FLW 1014 [format "Worst hold endpoint at FF alone: %s, %.2f ps, on net %s." $worst_name $worst_slack [$end_net getName]]

proc end_slack { pin delay corner } {
  set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
set hold_before [end_slack $end_pin min fast]
set setup_before [end_slack $end_pin max slow]

# SPARE FOR HOLD
# Hold cells first, then the smaller delay cell, then a buffer: the first
# kind that keeps setup at SS within the margin and raises hold by the gain
# stays. Each spare's input leaves its cluster tie net for the endpoint's net,
# and its output drives the endpoint on a net of its own.
proc spare_low_net { spare } {
  set net [[signal_iterm $spare INPUT] getNet]
  if {$net eq "NULL" || ![regexp {^spare_\d+_low$} [$net getName]]} {
    return ""
  }
  return $net
}

proc nearest_spare { kind load } {
  lassign [centre $load] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]]} continue
    if {[spare_low_net $inst] eq ""} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc insert_spare { spare load net } {
  set input [signal_iterm $spare INPUT]
  set output [signal_iterm $spare OUTPUT]
  set low [$input getNet]
  allow_edit $spare $low $net
  if {[string match *dbITerm* $load]} {
    allow_edit [$load getInst]
  }
  $input disconnect
  $input connect $net
  $load disconnect
  set hold_net [odb::dbNet_create [ord::get_db_block] metal_eco_hold]
  $output connect $hold_net
  $load connect $hold_net
  return $low
}

proc remove_spare { spare load net low } {
  set input [signal_iterm $spare INPUT]
  set hold_net [$load getNet]
  $load disconnect
  $load connect $net
  odb::dbNet_destroy $hold_net
  $input disconnect
  $input connect $low
  restore_dont_touch
}

set hold_spare ""
foreach kind {hold delay buf} {
  lassign [nearest_spare $kind $load] spare distance
  if {$spare eq ""} continue
  set low [insert_spare $spare $load $end_net]
  sta::delays_invalid
  set hold_after [end_slack $end_pin min fast]
  set setup_after [end_slack $end_pin max slow]
  utl::info FLW 1015 [format "Tried %s (%s, %.1f um away): hold %.2f to %.2f ps, setup %.2f to %.2f ps." \
    [$spare getName] [[$spare getMaster] getName] [expr {$distance / double($dbu)}] \
    $hold_before $hold_after $setup_before $setup_after]
  if {$hold_after - $hold_before >= $::env(METAL_ECO_HOLD_GAIN) && $setup_after >= $::env(METAL_ECO_SETUP_MARGIN)} {
    set hold_spare $spare
    break
  }
  remove_spare $spare $load $end_net $low
  sta::delays_invalid
}
if {$hold_spare eq ""} {
  utl::error FLW 1016 "No spare raises hold at $worst_name by $::env(METAL_ECO_HOLD_GAIN) ps with setup kept."
}
restore_dont_touch
utl::info FLW 1026 "Hold spare [$hold_spare getName] ([[$hold_spare getMaster] getName]) drives $worst_name."

# VERSION FIELD
# Each bit whose value changes moves its loads from its own tie to the spare
# tie of the other value beside it. The bit's own tie is then left with its
# output open, as a spare for a later change back.
set version [expr {$::env(METAL_ECO_VERSION)}]
set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs/gen_version\\?\[(\d+)\\?\]} [$inst getName] -> bit] && [string match TIE* [[$inst getMaster] getName]]} {
    dict lappend ties $bit $inst
  }
}
set moved_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $ties $bit] || [llength [dict get $ties $bit]] != 1} {
    utl::error FLW 1017 "Version bit $bit has no single tie cell."
  }
  set tie [dict get $ties $bit]
  set value [expr {($version >> $bit) & 1}]
  set current [string match TIEHI* [[$tie getMaster] getName]]
  if {$value == $current} continue

  set spare_name [expr {$value ? "spare_version_${bit}_tiehi" : "spare_version_${bit}_tielo"}]
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL"} {
    utl::error FLW 1018 "No spare tie $spare_name beside version bit $bit."
  }
  set spare_output [signal_iterm $spare OUTPUT]
  if {[$spare_output getNet] ne "NULL"} {
    utl::error FLW 1019 "Spare tie $spare_name already drives [[$spare_output getNet] getName]."
  }
  set tie_net [[signal_iterm $tie OUTPUT] getNet]
  allow_edit $spare $tie_net
  set bit_net [odb::dbNet_create $block metal_eco_version_$bit]
  $spare_output connect $bit_net
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] eq $tie} continue
    allow_edit [$iterm getInst]
    $iterm disconnect
    $iterm connect $bit_net
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $bit_net
  }
  allow_edit $tie
  [signal_iterm $tie OUTPUT] disconnect
  odb::dbNet_destroy $tie_net
  restore_dont_touch
  lappend moved_bits $bit
}
utl::info FLW 1020 [format "Version set to 0x%02x: bits {%s} moved to their spare ties." $version [join $moved_bits " "]]

# NETS WHOSE CONNECTIONS CHANGED
# Compared pin by pin, not by master, so that a rewired spare or tie counts.
# Every such net loses its wires, since a wire left on a moved pin looks
# routed to the detailed router and ends as a short or an open.
set after [net_connections]
set touched {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : "none"}]
  if {$old eq $new} continue
  lappend touched $name
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set was [expr {$old eq "none" ? "no net" : "[llength $old] pins"}]
  set now [expr {$new eq "none" ? "no net" : "[llength $new] pins"}]
  utl::info FLW 1021 "Connections of $name changed: $was before, $now after."
}
utl::info FLW 1022 "Nets with changed connections: [llength $touched], wires destroyed."

# ROUTED ROUND
# The fill stays. Without guides the detailed router leaves a net open and
# reports no violation, so every changed net must get guides here, and the
# round ends with an open-net check.
global_route -end_incremental -allow_congestion

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that no edit touched. That net's wires are destroyed as well and the route
# runs again.
set_thread_count $::env(ROUTE_THREADS)
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -verbose 1} message]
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
  lappend touched [$net getName]
  utl::info FLW 1023 "Detailed route stopped at $pin_name without an access point; wires of [$net getName] destroyed, route again."
}
if {![design_is_routed -verbose]} {
  utl::error FLW 1024 "The metal-only round left nets open."
}
set file [open $eco_dir/round_nets.txt w]
puts $file [join $touched "\n"]
close $file

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
utl::info FLW 1025 [format "Routed round: %d min %d s, process peak %.1f GB." \
  [expr {([clock seconds] - $round_start) / 60}] [expr {([clock seconds] - $round_start) % 60}] [expr {$peak_kb / 1048576.0}]]
write_def $eco_dir/round_after.def
write_db $::env(METAL_ECO_RESULT_ODB)
