# MODES
[[mode]]
name = "func"
sdc = ["constraints/dru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dru_shift.sdc"]

# SHIFT-MODE PORTS
# The tester drives and strobes the functional pins with the scan pins' budget while the chains shift.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN PORTS IN FUNC MODE
# scan_in feeds only scan inputs, which scan_en = 0 deselects, and scan_out is not observed in func mode. Both are held to the stream pins' budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = [
  "m_axis_result_tdata[21]", "m_axis_result_tdata[22]", "m_axis_result_tdata[23]", "m_axis_result_tdata[24]",
  "m_axis_result_tdata[25]", "m_axis_result_tdata[26]", "m_axis_result_tdata[27]", "m_axis_result_tdata[28]",
  "m_axis_result_tdata[29]", "m_axis_result_tdata[30]", "s_axil_bresp[0]", "s_axil_bresp[1]",
  "s_axil_rresp[0]", "s_axil_rresp[1]",
]
reason = "result bits 30 to 21 are 0 in both word formats, and every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = [
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
  "s_axis_left_tdata[20]", "s_axis_left_tdata[21]", "s_axis_left_tdata[22]", "s_axis_left_tdata[23]",
  "s_axis_left_tdata[24]", "s_axis_left_tdata[25]", "s_axis_left_tdata[26]", "s_axis_left_tdata[27]",
  "s_axis_left_tdata[28]", "s_axis_left_tdata[29]", "s_axis_left_tdata[30]", "s_axis_left_tdata[31]",
  "s_axis_right_tdata[12]", "s_axis_right_tdata[13]", "s_axis_right_tdata[14]", "s_axis_right_tdata[15]",
  "s_axis_right_tdata[16]", "s_axis_right_tdata[17]", "s_axis_right_tdata[18]", "s_axis_right_tdata[19]",
  "s_axis_right_tdata[20]", "s_axis_right_tdata[21]", "s_axis_right_tdata[22]", "s_axis_right_tdata[23]",
  "s_axis_right_tdata[24]", "s_axis_right_tdata[25]", "s_axis_right_tdata[26]", "s_axis_right_tdata[27]",
  "s_axis_right_tdata[28]", "s_axis_right_tdata[29]", "s_axis_right_tdata[30]", "s_axis_right_tdata[31]",
]
reason = "address bits 1 to 0 are ignored, and the stream words carry no data above the pixel's bits (left 19 to 0, right 11 to 0)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to axil_clk flops"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously outside and pass a two-flop synchronizer in their own domain"

# COVERAGE
[[coverage.exclude]]
module = "dru_ctrl"
text = ["if (stripes_wrap) begin"]
reason = "STRIPES carries into its upper half after 65,536 stripes, about 13 million cycles at the smallest stripe, far beyond the testbench's time budget"
