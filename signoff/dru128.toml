include = ["signoff/dru128.limits.toml", "signoff/dru128.power.toml", "signoff/dru_common.toml"]
design = "designs/dru128.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# The Vt stage's copy of the routed database is the one signed off. -D variant=base judges the routed database ahead of it.
[vars]
variant = "recovered"

[files]
synth = "build/results/asap7/dru128/base/1_2_yosys.v"
odb = "build/results/asap7/dru128/$variant/6_final.odb"
gds = "build/results/asap7/dru128/$variant/6_final.gds"

# OUTLINE
# Frozen from run 16a's layout after global routing: 12,080 um2 of cells, taps and macros at 54% and 2:1, die 216.00 x 110.16 um.
[[goal]]
figure = "die_area_um2"
max = 23795
