# Ports and exceptions of both modes, after the mode file's clocks and budgets

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before it.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# Input stream
set input_stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tdest*}]
set input_stream_out [get_ports {s_axis_tready s_axis_lane_ready*}]
set_input_delay {*}$clk_edge -max $input_stream_budget $input_stream_in
set_input_delay {*}$clk_edge -min 0 $input_stream_in
set_output_delay {*}$clk_edge -max $input_stream_budget $input_stream_out
set_output_delay {*}$clk_edge -min 0 $input_stream_out

# Output stream
set output_stream_in [get_ports m_axis_tready]
set output_stream_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid*}]
set_input_delay {*}$clk_edge -max $output_stream_budget $output_stream_in
set_input_delay {*}$clk_edge -min 0 $output_stream_in
set_output_delay {*}$clk_edge -max $output_stream_budget $output_stream_out
set_output_delay {*}$clk_edge -min 0 $output_stream_out

# Register port
set register_port_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_port_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max $register_port_budget $register_port_in
set_input_delay {*}$reg_clk_edge -min 0 $register_port_in
set_output_delay {*}$reg_clk_edge -max $register_port_budget $register_port_out
set_output_delay {*}$reg_clk_edge -min 0 $register_port_out

# Scan: chain 0 runs on reg_clk, chains 1 to 7 on clk
set scan_clk_in [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max $scan_budget $scan_clk_in
set_input_delay {*}$clk_edge -min 0 $scan_clk_in
set_output_delay {*}$clk_edge -max $scan_budget $scan_clk_out
set_output_delay {*}$clk_edge -min 0 $scan_clk_out
set_input_delay {*}$reg_clk_edge -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$reg_clk_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_clk_edge -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$reg_clk_edge -min 0 [get_ports {scan_out[0]}]

# Resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only the first
# stage of their two-flop synchronizers. The delay of 0 only names a clock.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_edge 0 [get_ports reg_rst_n]

# Asynchronous reset pins: one core period keeps each synchronizer near its pin
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on them: the synchronizer resolves any arrival
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock domain crossings
# clk and reg_clk are asynchronous. Every path between them ends on the first
# stage of a two-flop synchronizer, or on handshake data that is held stable
# while it is sampled.

# Core to register port: bounded to one core period, clock latency aside
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Core to register port: no hold check, the synchronizer resolves any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Register port to core: bounded to one core period, clock latency aside
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Register port to core: no hold check, the synchronizer resolves any arrival
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
