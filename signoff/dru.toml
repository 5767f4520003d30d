include = ["signoff/dru.limits.toml", "signoff/dru.power.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/results/asap7/dru/base/1_2_yosys.v"
odb = "build/results/asap7/dru/base/6_final.odb"
gds = "build/results/asap7/dru/base/6_final.gds"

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
# scan_in feeds only scan inputs, which scan_en = 0 deselects, and scan_out is not observed in func mode, so both carry a zero budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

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
