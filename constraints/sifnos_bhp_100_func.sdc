# ----------------------------------------------------------------------
# sifnos_bhp_100_func.sdc  Functional mode constraints of the 100 MHz grade
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name sym_clk -period 10.0 [get_ports sym_clk]
create_clock -name hclk    -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks sym_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {sym_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Test controls
# ======================================================================

# Scan shift is off in functional use. The layout flow sets SCAN_EN_FREE
# instead, so that hold repair also covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # A free scan_en is static while the clocks run, so each clock times
    # it only into its own registers.
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks sym_clk]
    set_false_path -from [get_clocks sym_clk] -through [get_ports scan_en] -to [get_clocks hclk]
}

# The reset synchronizer is in use, not its scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# ======================================================================
# Drivers, loads and limits
# ======================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.035 [all_inputs]
set_load 0.035 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets
# at ss. The layout reads a copy of the SRAM view without it, so this
# limit binds those pins in the layout and at sign-off alike.
set_max_transition 0.75 [current_design]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ======================================================================
# sym_clk reset
# ======================================================================

# sym_rst_n is asynchronous and reaches the reset synchronizer only. Its
# wire is bounded to one sym_clk period, without a hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports sym_rst_n]
set_false_path -hold -from [get_ports sym_rst_n]

# ======================================================================
# Crossing from hclk to sym_clk
# ======================================================================

set request_stage  [get_pins -hierarchical u_regs.u_request_sync.first_stage*/D]
set hold_registers [get_pins -hierarchical u_ahb.hold_*/CLK]

# The request enters a two-flop synchronizer. 10.0 ns, one functional
# sym_clk period, keeps its wire within the cycle counts of the handshake.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to $request_stage
set_false_path -hold -from [get_clocks hclk] -to $request_stage

# Address, write flag and write data are loaded with the rising request
# and stay still while it is high. The sym_clk side uses them two edges
# after the request reaches the first stage, so 10.0 ns on their wires
# leaves at least one functional sym_clk period of margin.
set_max_delay 10.0 -ignore_clock_latency -from $hold_registers -to [get_clocks sym_clk]
set_false_path -hold -from $hold_registers -to [get_clocks sym_clk]

# ======================================================================
# Crossing from sym_clk to hclk
# ======================================================================

set handshake_stages   [get_pins -hierarchical {u_ahb.u_acknowledge_sync.first_stage*/D u_ahb.u_unready_sync.first_stage*/D}]
set irq_stage          [get_pins -hierarchical u_ahb.u_irq_sync.first_stage*/D]
set response_registers [get_pins -hierarchical u_regs.response_*/CLK]

# Acknowledge and the unready state enter two-flop synchronizers.
# 10.0 ns keeps their wires well inside one hclk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sym_clk] -to $handshake_stages
set_false_path -hold -from [get_clocks sym_clk] -to $handshake_stages

# interrupt_level, a sym_clk register, enters the two-flop synchronizer
# that drives irq. 10.0 ns keeps its wire well inside one hclk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sym_clk] -to $irq_stage
set_false_path -hold -from [get_clocks sym_clk] -to $irq_stage

# Response data and error are loaded no later than the edge that raises
# the acknowledge and have no reset, so they stay still until it falls,
# through a sym_clk reset too. They are read two hclk edges after the
# acknowledge reaches its first stage, so 10.0 ns on their wires leaves
# more than a period of margin.
set_max_delay 10.0 -ignore_clock_latency -from $response_registers -to [get_clocks hclk]
set_false_path -hold -from $response_registers -to [get_clocks hclk]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set symbol_side [at_mean_arrival sym_clk]
set host_side   [at_mean_arrival hclk]

# Symbol link
set_input_delay  {*}$symbol_side -max 5.0 [get_ports {sym_valid sym_data[*]}]
set_input_delay  {*}$symbol_side -min 0.0 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$symbol_side -max 5.0 [get_ports sym_ready]
set_output_delay {*}$symbol_side -min 0.0 [get_ports sym_ready]

# Superframe strobe
set_input_delay  {*}$symbol_side -max 6.5 [get_ports sf_strobe]
set_input_delay  {*}$symbol_side -min 0.0 [get_ports sf_strobe]

# Vector output
set_output_delay {*}$symbol_side -max 5.6 [get_ports {vec_strobe vec_lit[*] vec_data[*]}]
set_output_delay {*}$symbol_side -min 0.0 [get_ports {vec_strobe vec_lit[*] vec_data[*]}]

# AHB-Lite and interrupt. The AHB system releases hresetn synchronously,
# so it is timed as an input, recovery and removal included.
set host_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay  {*}$host_side -max 9.0 $host_inputs
set_input_delay  {*}$host_side -min 0.0 $host_inputs
set_output_delay {*}$host_side -max 9.0 $host_outputs
set_output_delay {*}$host_side -min 0.0 $host_outputs

# Scan, chain 7 on hclk and chains 0 to 6 on sym_clk
set symbol_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set symbol_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_controls       [get_ports {scan_en scan_mode}]
set_input_delay  {*}$symbol_side -max 5.0 $symbol_scan_inputs
set_input_delay  {*}$symbol_side -min 0.0 $symbol_scan_inputs
set_output_delay {*}$symbol_side -max 5.0 $symbol_scan_outputs
set_output_delay {*}$symbol_side -min 0.0 $symbol_scan_outputs
set_input_delay  {*}$host_side   -max 8.0 [get_ports scan_in[7]]
set_input_delay  {*}$host_side   -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$host_side   -max 8.0 [get_ports scan_out[7]]
set_output_delay {*}$host_side   -min 0.0 [get_ports scan_out[7]]

# The scan controls reach registers of both clocks
set_input_delay  {*}$symbol_side -max 5.0 $scan_controls
set_input_delay  {*}$symbol_side -min 0.0 $scan_controls
set_input_delay  {*}$host_side   -max 8.0 -add_delay $scan_controls
set_input_delay  {*}$host_side   -min 0.0 -add_delay $scan_controls
