source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester drives both clock pins from one source, and up to 20 ps of skew between the pins is added to every path between the two clocks.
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
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
# Shift mode holds every scan flop's SE at 1, so each flop takes its scan input. The case is set on the flops' own pins and not on scan_en, because OpenSTA passes no clock through a clock gate whose SE is held at 1, and the registers and macros behind the gates would be left untimed. scan_en stays free and is timed into the gates' SE pins.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes the functional pins in shift mode with the scan pins' budget.
set stream_ports_in [get_ports {
  s_axis_left_tdata[*] s_axis_left_tvalid s_axis_left_tlast
  s_axis_right_tdata[*] s_axis_right_tvalid s_axis_right_tlast
  m_axis_result_tready
}]
set stream_ports_out [get_ports {
  s_axis_left_tready s_axis_right_tready
  m_axis_result_tdata[*] m_axis_result_tvalid m_axis_result_tlast
}]
set_input_delay {*}$core_edge -max 2000 $stream_ports_in
set_input_delay {*}$core_edge -min 0 $stream_ports_in
set_output_delay {*}$core_edge -max 2000 $stream_ports_out
set_output_delay {*}$core_edge -min 0 $stream_ports_out

set axil_ports_in [get_ports {
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set axil_ports_out [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set axil_edge [at_mean_arrival axil_clk]
set_input_delay {*}$axil_edge -max 2000 $axil_ports_in
set_input_delay {*}$axil_edge -min 0 $axil_ports_in
set_output_delay {*}$axil_edge -max 2000 $axil_ports_out
set_output_delay {*}$axil_edge -min 0 $axil_ports_out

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
