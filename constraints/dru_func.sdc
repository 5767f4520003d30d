source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# axil_clk is divided from the source of clk outside the block, so its pin may lag or lead clk by up to 20 ps. The skew is added to the uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axil_clk]
# Same boundary skew, axil_clk to clk.
set_clock_uncertainty -setup 50 -from [get_clocks axil_clk] -to [get_clocks clk]
# Same boundary skew on hold, clk to axil_clk.
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axil_clk]
# Same boundary skew on hold, axil_clk to clk.
set_clock_uncertainty -hold 30 -from [get_clocks axil_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
# The SRAM macros have a typical view only, so they are derated twice as much as the cells.
set_timing_derate -early 0.90 -cell_delay $sram_cells
# Late side of the same typical-only derate.
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Scan shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# STREAM INTERFACES
set stream_inputs [get_ports {
  s_axis_left_tdata[*] s_axis_left_tvalid s_axis_left_tlast
  s_axis_right_tdata[*] s_axis_right_tvalid s_axis_right_tlast
  m_axis_result_tready
}]
set stream_outputs [get_ports {
  s_axis_left_tready s_axis_right_tready
  m_axis_result_tdata[*] m_axis_result_tvalid m_axis_result_tlast
}]

set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 400 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 450 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# AXI4-LITE
set axil_inputs [get_ports {
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set axil_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]

set axil_edge [at_mean_arrival axil_clk]
set_input_delay {*}$axil_edge -max 1000 $axil_inputs
set_input_delay {*}$axil_edge -min 0 $axil_inputs
set_output_delay {*}$axil_edge -max 1000 $axil_outputs
set_output_delay {*}$axil_edge -min 0 $axil_outputs

# RESETS
# rst_n and axil_rst_n are asserted asynchronously and each feeds only the first stage of its two-flop synchronizer. The zero input delay only gives the pin a launching clock, so the endpoint counts as constrained. The bounds below replace the clock relation.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]

# The bound keeps the wire from rst_n to its first synchronizer stage short, so most of a cycle is left for resolution.
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous edge has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# Same bound for axil_rst_n, whose synchronizer runs on axil_clk.
set_max_delay 300 -ignore_clock_latency -from [get_ports axil_rst_n]
# An asynchronous edge has no hold relation to axil_clk.
set_false_path -hold -from [get_ports axil_rst_n]

# SCAN
# scan_in and scan_out carry data only while scan_en is high, which this mode excludes. They are held to the stream pins' budget here and to the tester's in shift mode.
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
