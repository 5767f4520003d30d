include = ["signoff/dru.limits.toml", "signoff/dru.power.toml", "signoff/dru_common.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# The Vt stage's copy of the routed database is the one signed off. -D variant=base judges the routed database ahead of it.
[vars]
variant = "recovered"

[files]
synth = "build/results/asap7/dru/base/1_2_yosys.v"
odb = "build/results/asap7/dru/$variant/6_final.odb"
gds = "build/results/asap7/dru/$variant/6_final.gds"
