# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode selects the scan inputs of every flop, holds every clock gate
# open and bypasses the reset synchronizers, so the tester drives the resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both reset pins high while it shifts (doc/interface.rst,
# Resets), as the scan shift simulation does. With the synchronizers bypassed,
# a free rst_n would time a path from rst_n through the reset logic to
# prod_ready, which no pair of half-period port budgets can meet, and its
# hold into the synchronizer's first stage, which func leaves untimed as an
# asynchronous input (run 011).
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_value* res_row* res_channel*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
# Every port has half the shift period, on the clock of its chain or port.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

set core_inputs [get_ports {prod_valid* prod_value* prod_row* prod_last* res_ready rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {prod_ready* res_valid res_value* res_row* res_channel* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CROSSINGS FROM REG_CLK TO CLK
# Chains never cross between the clocks, so only capture paths cross. They
# keep the functional bound of one clk period, here 10 ns, and no hold check
# between unrelated clocks.
set register_launch [get_fanin -flat -startpoints_only -to [get_pins {u_enable_sync/first_stage*/D u_clear_sync/first_stage*/D}]]
set mask_launch [get_pins {u_regs/clear_invalid*/CLK u_regs/clear_overflow*/CLK}]
set_max_delay 10000 -ignore_clock_latency -from [concat $register_launch $mask_launch] -to [get_clocks clk]
set_false_path -hold -from [concat $register_launch $mask_launch] -to [get_clocks clk]

# CROSSINGS FROM CLK TO REG_CLK
set core_launch [get_fanin -flat -startpoints_only -to [get_pins u_regs/u_sync_*/first_stage*/D]]
set_max_delay 10000 -ignore_clock_latency -from $core_launch -to [get_clocks reg_clk]
set_false_path -hold -from $core_launch -to [get_clocks reg_clk]
