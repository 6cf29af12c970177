# SLVT SHARE
# Taps, fill and the SRAMs are not counted.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
utl::info FLW 1007 [format "SLVT: %d of %d cells, %.1f%%." $slvt $cells $share]
if {$share > $::env(SLVT_LIMIT)} {
  utl::error FLW 1008 [format "SLVT share %.1f%% is over the limit of %s%%." $share $::env(SLVT_LIMIT)]
}
