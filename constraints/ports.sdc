# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# An output port has no library limit of its own, and the report stream
# left at 431 ps. The neighbour samples these ports within one clk period,
# so each edge is held to 100 ps at the 10 fF load, at most a tenth of
# the period at either grade, which one output buffer meets.
set_max_transition 100 [all_outputs]

source /opt/signoff/sdc.tcl

# INPUT STREAM
set stream_in [get_ports s_axis_t* -filter "direction == input"]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $stream_in_budget $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# REPORT STREAM
set_input_delay {*}$outside -max $report_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set report_out [get_ports m_axis_t* -filter "direction == output"]
set_output_delay {*}$outside -max $report_budget $report_out
set_output_delay {*}$outside -min 0 $report_out

# TAP
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# SCAN PORTS
# The tester drives and samples the scan ports 4 ns after clk in shift. The
# same budget stands in the other modes, where a false path then covers it.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n is asserted asynchronously into the two-flop synchronizer in cim_reset
# and released through it. The reset stages and the stream port gates sample
# the synchronizer at clk edges, so only the pin's wire delay is bounded, by
# one functional period of the grade.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any hold miss of the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the TAP asynchronously, and in clk only a two-flop reset
# synchronizer like that of rst_n. It is held for a whole tck period, so half
# a period bounds its wire delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# trst_n is held for at least one tck period, and its clk synchronizer
# absorbs a hold miss of the release, so it has no hold check.
set_false_path -hold -from [get_ports trst_n]
