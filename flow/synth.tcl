source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# The unpacked arrays (queue slots, line and carry registers) are mapped to
# flops here, one word each. Left to synth, memory_share joins their
# constant-address ports into wide words, and the flops then carry another
# index than the RTL (slot_value[0][106] for slot_value[1][42]).
yosys proc
memory -nordff -nowiden

# REGISTER NAMES
# Each flop is named after its output wire (rename -wire, below). Where logic
# reduces to a register bit, opt merges the two names into one net and keeps
# the name that sorts first: (i < shift) for i = 31 is bit 5 of a six-bit
# shift, and the flop of stage2_alignment_shift[5] was named after
# shifted_out_mask[31] (run 015). The register wires are marked here, while
# each is still the flop's own, and opt_clean keeps a marked name over an
# unmarked one; the mark is removed once the flops are named.
setattr -set rdu_register 1 {t:$*dff*} {%co:+[Q]} {w:*} {%i}

# COARSE SYNTHESIS, HIERARCHY KEPT
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops are marked keep until they are mapped, so that no two are merged.
# Once split into bits, flops with the same input would be merged
# (read_data[18] into read_data[8], boundary_pending[0] into boundary_line[0]),
# and the rtl check cannot pair RTL registers that only merge bit by bit.
setattr -set keep 1 t:\$*dff*
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Yosys gates only flops whose enable wins over the synchronous reset. Folding
# the reset into the enable (enable or reset) lets every flop with an enable
# get a gate, and the gate then opens for the reset.
set fold_map $::env(OBJECTS_DIR)/reset_into_enable.v
set map_file [open $fold_map w]
foreach kind {SDFFE SDFFCE} {
  foreach reset_polarity {P N} {
    foreach value {0 1} {
      foreach enable_polarity {P N} {
        set reset [expr {$reset_polarity eq "P" ? "R" : "~R"}]
        set enable [expr {$enable_polarity eq "P" ? "E" : "~E"}]
        set gate_enable [expr {$kind eq "SDFFE" ? "$enable | $reset" : $enable}]
        puts $map_file "module \\\$_${kind}_P${reset_polarity}${value}${enable_polarity}_ (input D, C, R, E, output Q);"
        puts $map_file "  \\\$_DFFE_PP_ _TECHMAP_REPLACE_ (.D($reset ? 1'b$value : D), .C(C), .E($gate_enable), .Q(Q));"
        puts $map_file "endmodule"
      }
    }
  }
}
close $map_file
techmap -map $fold_map
techmap
opt -fast -purge -nosdff

# CLOCK GATES
# SE is tied low here and taken to scan_en by the scan step before placement.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# MAPPING
splitnets
yosys rename -wire t:*DFF*
setattr -unset rdu_register w:*
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -unset keep t:*DFF*
opt

# SCAN FLOPS
# Every flop but those of the synchronizers becomes an SDFH here, with SE and
# SI tied low until the scan step connects them. Swapping in the database
# instead would delete the instances that the constraints' exceptions name.
set scan_map $::env(OBJECTS_DIR)/scan_flops.v
set map_file [open $scan_map w]
foreach vt {L R SL} {
  puts $map_file "module DFFHQNx1_ASAP7_75t_$vt (input CLK, input D, output QN);"
  puts $map_file "  SDFHx1_ASAP7_75t_$vt _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));"
  puts $map_file "endmodule"
}
close $map_file
techmap -map $scan_map t:DFFHQNx1_* rdu_sync*/* %d rdu_reset_sync*/* %d

# SLVT is left to timing repair, to keep its share of cells low.
setundef -zero
abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
