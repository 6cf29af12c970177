set_thread_count $::env(VIEWS_THREADS)
set out $::env(VIEWS_OUT)
cd $out
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABSTRACT
# The writer covers every occupied layer whole. That suits M1 to M7, but on M8
# and M9 it would bury the supply pins, so the obstructions above the top
# routing layer are left out. M8 carries only the block's own supply mesh, under
# the M9 pins where the chip grid lands.
write_abstract_lef -bloat_occupied_layers covered.lef

set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set upper_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"} {
    set level [[$layer getUpperLayer] getRoutingLevel]
  }
  if {$level > $top_level} {
    lappend upper_layers [$layer getName]
  }
}

set source [open covered.lef]
set lines [split [string trimright [read $source] \n] \n]
close $source
set lef [open rdu_top.lef w]
set section ""
set skipping 0
set dropped 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set section obs
  } elseif {$section eq "obs" && $line eq "  END"} {
    set section ""
    set skipping 0
  } elseif {$section eq "obs" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$layer in $upper_layers}]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $lef $line
  }
}
close $lef
file delete covered.lef
utl::info FLW 1001 "Abstract: [llength [$block getBTerms]] pins, obstructions on $dropped layers above $::env(MAX_ROUTING_LAYER) left out."

# NETLIST
# Taps, fillers and decaps carry no signal pin and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {![llength $signal_pins]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only rdu_top.v

# Taps, fillers and decaps stay in the netlist with supplies, since it serves
# LVS and the check of the GDS against the netlist.
write_verilog -include_pwr_gnd rdu_top_pg.v

# PARASITICS
if {$::env(VIEWS_PARASITICS) eq "signoff"} {
  utl::info FLW 996 "Parasitics are taken from the sign-off extraction."
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
  source $::env(PLATFORM_TCL)
  foreach file $::env(VIEWS_LIBERTY) {
    read_liberty $file
  }
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing -spef_file rdu_top.spef
  utl::warn FLW 1002 "Parasitics are global-route estimates, not extracted."
} elseif {$::env(VIEWS_PARASITICS) eq "extract"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    utl::error FLW 1003 "$unrouted nets have no detailed route, so there is nothing to extract."
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef rdu_top.spef
  file delete rdu_top.totCap
} else {
  utl::error FLW 1004 "VIEWS_PARASITICS is '$::env(VIEWS_PARASITICS)', not signoff, extract or estimate."
}
