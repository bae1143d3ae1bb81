# Scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins at 25 MHz from one source, so clk and
# reg_clk are timed as related clocks and the chains may pass between them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_en and scan_mode high and both resets released, so every
# flop takes its scan input and no reset can clear a chain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n reg_rst_n s_axis_* m_axis_tready reg_req reg_we reg_addr reg_wdata scan_*}]
set_load 0.010 [all_outputs]

# Design rules
set_max_fanout 20 [current_design]
set_max_transition 1.2 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core clock ports
set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready scan_in}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser scan_out}]
set_input_delay {*}$core_arrival -max 16.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 18.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Register clock ports
set register_arrival [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$register_arrival -max 16.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 18.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs
