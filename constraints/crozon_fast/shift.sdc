# Crozon-CPR speed grade crozon_fast, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks run at 100 MHz in shift, with rising edges aligned as in
# functional mode, so paths between them stay timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Drivers, loads and data slew
# The tester drives every input, clocks included, through the same buffer.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 200 [current_design]

# Every port has 4 ns of the 10 ns period outside the block.
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Core ports
set core_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set_input_delay {*}$clk_outside -max 4000 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$clk_outside -max 4000 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# Register ports
set register_inputs [get_ports {lite_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$lite_outside -max 4000 $register_inputs
set_input_delay {*}$lite_outside -min 0 $register_inputs
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_output_delay {*}$lite_outside -max 4000 $register_outputs
set_output_delay {*}$lite_outside -min 0 $register_outputs

# Scan enable
# scan_en is left free rather than held high, so that its buffer tree to
# every scan flop and clock gate is timed against the shift budget.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# Scan chains
# Chain 15 holds the lite_clk registers and chains 0 to 14 the clk registers.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 4000 $core_scan
set_input_delay {*}$clk_outside -min 0 $core_scan
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_outside -max 4000 $core_scan_out
set_output_delay {*}$clk_outside -min 0 $core_scan_out
set_input_delay {*}$lite_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$lite_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$lite_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[15]}]
