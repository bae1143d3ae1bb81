# Functional mode

source /opt/signoff/sdc.tcl

# Grade settings
# The 130 MHz grade passes its core period, setup uncertainty and stream
# budgets in the environment. Without them the values are those of the
# 115 MHz releases.
# The names below are global in every tool that reads this file, so they are
# kept apart from the flow scripts' own.
set grade_settings [dict create CLK_PERIOD_NS 8.695 CLK_SETUP_NS 0.261 STREAM_INPUT_NS 3.5 STREAM_OUTPUT_NS 3.9]
foreach grade_setting [dict keys $grade_settings] {
  if {[info exists ::env($grade_setting)]} {
    dict set grade_settings $grade_setting $::env($grade_setting)
  }
}
set core_period [dict get $grade_settings CLK_PERIOD_NS]
set stream_input [dict get $grade_settings STREAM_INPUT_NS]
set stream_output [dict get $grade_settings STREAM_OUTPUT_NS]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup [dict get $grade_settings CLK_SETUP_NS] [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The tester holds scan_en and scan_mode low in functional operation, so the
# scan muxes and the reset synchronizer bypass are idle in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Input stream
set core_arrival [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_arrival -max $stream_input $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs

# Output stream
set stream_outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_arrival -max $stream_output $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# Scan ports, given the stream budgets in this mode
set_input_delay {*}$core_arrival -max $stream_input [get_ports scan_in]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_arrival -max $stream_output [get_ports scan_out]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out]

# Register port
set register_arrival [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$register_arrival -max 10.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 10.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# Resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain, so they are bounded rather than timed to a clock.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk and reg_clk
# Every path between the domains ends at a two-flop synchronizer or at a word
# held stable until a synchronized toggle qualifies it. The bound keeps the
# held words settled within one core cycle, and hold has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
