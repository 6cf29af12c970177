set_thread_count $::env(VIEWS_THREADS)
source $::env(PLATFORM_TCL)
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival at the block's registers,
# as in sign-off, so the tree is marked built before the constraints are read.
# The written file names the register that stands for the mean, and it needs
# no helper of sign-off's own.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  utl::info FLW 978 "$::env(VIEWS_MODE): budgets on $clock count from $pin."
}

write_sdc -no_timestamp $::env(VIEWS_OUT)/rdu_top_$::env(VIEWS_MODE).sdc
