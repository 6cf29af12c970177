# ECO READING AT ONE CORNER
# Sign-off times each corner in a session of its own. With both corners
# loaded, as in flow/eco.tcl, the port budgets count from a register near
# the mean clock arrival at both corners, where sign-off takes the one
# nearest the mean at the corner alone; on run 018's layout a scan input's
# hold read +0.30 ps with both corners and -0.03 ps in sign-off. This script
# reads the database with one corner loaded (CORNERS names it) and its own
# SPEF of sign-off's extraction: setup at the slow corner, hold at the fast
# one. It writes ECO_CHECK_OUT: a first line with the worst slack in ps,
# then each endpoint below ECO_CHECK_MARGIN (ps, zero if unset) with its
# slack in ps.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CHECK_ODB)
source [file join [file dirname [info script]] setup.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 990 "The ECO check reads one corner; CORNERS is '$::env(CORNERS)'."
}
set corner $::env(CORNERS)
switch -- $corner {
  slow { set check max; set spef SS.spef; set label setup }
  fast { set check min; set spef FF.spef; set label hold }
  default { utl::error FLW 991 "The ECO check knows the slow and fast corners, not '$corner'." }
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(ECO_SPEF_DIR)/$spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set margin [expr {[info exists ::env(ECO_CHECK_MARGIN)] ? $::env(ECO_CHECK_MARGIN) : 0}]
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
# Path ends die with the next timing query, so they are listed first.
set lines {}
foreach path [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend lines [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
utl::info FLW 992 [format "ECO check at %s alone: %s %.2f ps, %d endpoints below %g ps." \
  $corner $label $worst [llength $lines] $margin]
report_checks -path_delay $check -format end -group_path_count 10 -digits 2

set out [open $::env(ECO_CHECK_OUT) w]
puts $out [format "# %s at %s alone, worst slack then each endpoint below %g ps, ps" $label $corner $margin]
puts $out [format "worst %.4f" $worst]
foreach line $lines {
  puts $out $line
}
close $out
