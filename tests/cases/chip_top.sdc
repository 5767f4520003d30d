# CLOCKS
# Both clocks reach the block's pins ideally, edges aligned. The chip's own registers at the stream and AXI4-Lite
# ports are clocked with the early and late arrival of the block's reference register (::clock_early and
# ::clock_late, from the integration notes): late for setup and early for hold, on both sides.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports axil_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Pin skew of up to 20 ps between the two clocks, allowed by the integration notes, added to the uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axil_clk]
# Same pin skew, axil_clk to clk.
set_clock_uncertainty -setup 50 -from [get_clocks axil_clk] -to [get_clocks clk]
# Same pin skew on hold, clk to axil_clk.
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axil_clk]
# Same pin skew on hold, axil_clk to clk.
set_clock_uncertainty -hold 30 -from [get_clocks axil_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they are derated twice as much as the cells. Only the flat netlist has them.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# STREAM INTERFACES
set stream_inputs [get_ports {
  s_axis_left_tdata[*] s_axis_left_tvalid s_axis_left_tlast
  s_axis_right_tdata[*] s_axis_right_tvalid s_axis_right_tlast
  m_axis_result_tready scan_in[*]
}]
set stream_outputs [get_ports {
  s_axis_left_tready s_axis_right_tready
  m_axis_result_tdata[*] m_axis_result_tvalid m_axis_result_tlast scan_out[*]
}]

set_input_delay -clock clk -max [expr {$::clock_late(clk) + 400}] $stream_inputs
set_input_delay -clock clk -min $::clock_early(clk) $stream_inputs
set_output_delay -clock clk -max [expr {450 - $::clock_late(clk)}] $stream_outputs
set_output_delay -clock clk -min [expr {-$::clock_early(clk)}] $stream_outputs

# AXI4-LITE
set axil_inputs [get_ports {
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set axil_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]

set_input_delay -clock axil_clk -max [expr {$::clock_late(axil_clk) + 1000}] $axil_inputs
set_input_delay -clock axil_clk -min $::clock_early(axil_clk) $axil_inputs
set_output_delay -clock axil_clk -max [expr {1000 - $::clock_late(axil_clk)}] $axil_outputs
set_output_delay -clock axil_clk -min [expr {-$::clock_early(axil_clk)}] $axil_outputs

# RESETS
# Asserted asynchronously, bounded from the pin to the first synchronizer stage as in the block.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous edge has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
set_max_delay 300 -ignore_clock_latency -from [get_ports axil_rst_n]
# An asynchronous edge has no hold relation to axil_clk.
set_false_path -hold -from [get_ports axil_rst_n]
