source [file join [file dirname [info script]] setup.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set placed 1
    break
  }
}

if {!$placed} {
  # TEST ENABLES
  # Synthesis left SE and SI of the scan flops and SE of the clock gates tied
  # low. SI stays open until the chains are stitched after global placement.
  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      [$inst findITerm SI] disconnect
      incr flops
    } elseif {[string match ICG* $master]} {
      incr gates
    } else {
      continue
    }
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $scan_enable
  }
  utl::info FLW 900 "Scan enable: $flops scan flops and $gates clock gates on scan_en."
  return
}

# CLOCK DOMAINS
# A flop's domain is the port found by walking its clock net back through
# clock gates and buffers.
proc clock_port { net } {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Spare flops are kept off the chains by name, so that a metal-only change
# can take one without breaking a chain.
set domains [dict create]
set clock_of_net [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $net]} {
    dict set clock_of_net $net [clock_port $net]
  }
  dict lappend domains [dict get $clock_of_net $net] $inst
}
utl::info FLW 906 "Scan chains leave out $spare_flops spare flops."
foreach port [dict keys $domains] {
  if {$port ni {clk reg_clk}} {
    utl::error FLW 901 "Scan flops clocked from '$port', neither clk nor reg_clk."
  }
}

# CHAIN ORDER
# Flops are kept together by their clock net, which at this stage is the
# output of their clock gate or the channel's own gated clock. A shift path
# between two flops of one gate then shares the tree down to that gate, so
# that it needs hold cells only where a chain passes from one gate to the
# next. Gate groups are walked by their centre in 5 um strips from south to
# north, alternating direction, and each group's flops in the same way. The
# walk is cut into chains of equal count.
set first_chain [dict create clk 0 reg_clk $::env(SCAN_CHAINS_CORE)]
set chain_count [dict create clk $::env(SCAN_CHAINS_CORE) reg_clk 1]
set ::scan_strip [expr {5 * $dbu}]

# Walk order of points {item y x name}: by strip, then x, alternating, then
# by name, so that the order does not depend on the session.
proc snake_order { points } {
  return [lsort -command {apply {{a b} {
    set strip_a [expr {[lindex $a 1] / $::scan_strip}]
    set strip_b [expr {[lindex $b 1] / $::scan_strip}]
    if {$strip_a != $strip_b} { return [expr {$strip_a < $strip_b ? -1 : 1}] }
    set sign [expr {$strip_a % 2 ? -1 : 1}]
    set order [expr {$sign * ([lindex $a 2] - [lindex $b 2])}]
    if {$order == 0} { return [string compare [lindex $a 3] [lindex $b 3]] }
    return $order
  }}} $points]
}

foreach port {clk reg_clk} {
  set groups [dict create]
  foreach inst [dict get $domains $port] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list $net [expr {$sum_y / $count}] [expr {$sum_x / $count}] $net]
  }
  set walk {}
  foreach centre [snake_order $centres] {
    set members [dict get $groups [lindex $centre 0]]
    set points [lmap inst $members {
      list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] [$inst getName]
    }]
    lappend walk {*}[lmap point [snake_order $points] {lindex $point 0}]
  }
  utl::info FLW 903 "Scan order on $port: [llength $walk] flops in [dict size $groups] clock groups."

  set count [dict get $chain_count $port]
  set length [expr {int(ceil([llength $walk] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set ordered [lrange $walk [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A synchronizer's first stage must feed its second stage alone, so it
    # never ends a chain: the last flop that is not one moves to the end.
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *first_stage* [[lindex $ordered $last] getName]]} break
    }
    if {$last < 0} {
      utl::error FLW 904 "Scan chain $chain on $port holds only synchronizer first stages."
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    set index [expr {[dict get $first_chain $port] + $chain}]

    # SCAN IN
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $net
    }

    # STITCH
    # SDFH has only QN, so every stage inverts the shifted data.
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # SCAN OUT
    # The tie that held the output low in the RTL is left without loads and
    # removed with its buffers.
    set output [$block findBTerm "scan_out\[$index\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $net
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      set driver ""
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
      set old_net "NULL"
      if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        set input_pin [$driver findITerm A]
        if {$input_pin ne "NULL"} {
          set old_net [$input_pin getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
    utl::info FLW 902 "Scan chain $index on $port: [llength $ordered] flops."
  }
}

# SCAN PORT BUFFERS
# The flow buffers the ports before global placement, when the scan inputs
# had no load and the scan outputs a tie, so the chains reach their ports
# unbuffered; in run 011 six scan ports met a flop or its functional loads
# directly. Each scan port gets its own buffer, at the port, which detailed
# placement then legalizes: an input's buffer drives what the port drove, and
# an output's buffer takes the chain's last net and drives the port alone.
proc buffer_scan_port { block bterm master } {
  regsub -all {[][]} [$bterm getName] _ base
  set old_net [$bterm getNet]
  set new_net [odb::dbNet_create $block "${base}buffered"]
  set inst [odb::dbInst_create $block $master "${base}buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$old_net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
  } else {
    $bterm disconnect
    $bterm connect $new_net
  }
  [$inst findITerm A] connect $old_net
  [$inst findITerm Y] connect $new_net

  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
    buffer_scan_port $block $bterm $port_buffer
    incr buffered
  }
}
global_connect
utl::info FLW 905 "Scan ports: $buffered buffered."

# Buffers from timing-driven placement come without supply connections.
global_connect
