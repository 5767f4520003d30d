# Flandreau-DRU

Flandreau-DRU is the disparity refinement unit of a stereo depth processor. It
checks the left disparity map of the stereo matcher against the right map,
labels the connected segments of the surviving pixels, fits a plane to each
segment and fills the invalid pixels from it, in two passes over each 32-row
stripe. It is one flat ASAP7 block (`dru`) at 1.0 GHz with seven SRAM macros,
three AXI4-Stream ports and an AXI4-Lite register interface.

![Routed layout, standard cells coloured by Vt: RVT blue, LVT orange, SLVT red; macros grey; fill dark](doc/images/routed.png)

The picture is the routed layout of run 03. **The block is not signed off.**
The first full sign-off run (run 03, on a layout one RTL commit behind the
current one) passed 22 checks and failed setup at SS by 27.6 ps and VSS drop
by 0.09 points; every open item stands in signoff/pending with its figure.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Stripe period, 1280 × 32, full segment table | at most 90,112 cycles (2.2 a pixel) | 84,426 cycles (2.06 a pixel), all 64 labels solved as full planes | RTL testbench, `+test=workload`, commit b6a92a5 |
| Setup at SS (0.63 V, 100 C), 1.0 ns, 5% OCV, 30 ps uncertainty | slack ≥ 0 | −27.6 ps, 10 endpoints (func); shift +244.7 ps | sign-off, run 03 |
| Hold at FF and SS | slack ≥ 0 | +11.5 ps (FF), +12.7 ps (SS) | sign-off, run 03 |
| Port budgets (stream 400/450 ps, AXI4-Lite 1.0 ns) | met, port skew within limits | met, port skew 19 ps | sign-off, run 03 |
| Placed standard cells | about 50,000 | 52,776 (taps, fill and decap excluded) | sign-off, run 03 |
| Utilization | 54% at RTL freeze | 54.0% at placement, 56.8% routed; core 201.96 × 99.36 um, die 206.28 × 103.68 um (21,387 um²) | sign-off, run 03 |
| Clock skew and insertion, clk at SS | (own measurement) | 52 ps skew, 427 ps mean insertion; axil_clk 212 ps | sign-off and own script, run 03 |
| SLVT share | at most 35% | 6.7% (before Vt recovery) | own script, run 03 |
| RVT share | at least 30% | 88.3% | own script, run 03 |
| Static IR drop | at most 3% a rail | VDD within 3%, VSS 3.09% | sign-off, run 03 |
| Power on the workload | (recorded) | 43.0 mW, of which macros 35.7 mW (estimate, typical-only macro model) | sign-off, run 03 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off, run 03 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, ir, and gatesim and rtl (stale layout) | run 03 |

SEG_DEPTH is 64, chosen at the first synthesis (runs/01_first_placement.rst).
Figures that involve the SRAM macros rest on their typical-only Liberty and are
estimates. The project's own clock-tree check fails on slew at typical (77.7
ps at a macro clock pin against 60 ps) and is listed in signoff/pending.

## RTL freeze

The RTL is frozen at commit a737f6a, after the registered segment-table read words
of the fold (b311cb8) and of the moment accumulation (a737f6a). Coverage runs in CI
from then on. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

## Known weaknesses

- Three mutants of the last draw survive the testbench, and no test at the
  ports can show them: a write-mask bit of entry bit 246, which is written 0
  and never read; the pass-one clock gate held open, which only reloads data
  flops that nothing reads outside a valid beat; and the solver's busy term
  stuck at 0, which feeds only a gate enable that the solve phase already
  holds high.
- The segment-table read-add-write misses setup at SS by 27.6 ps (run 03).
- VSS drop reads 3.09% at the west end, 35 um from the nearest VSS bump.
- Clock slew at typical reaches 77.7 ps at a macro clock pin.
- The layout of run 03 is one RTL commit behind, so gatesim and rtl fail on it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `dru` |
| models/ | behavioural models of the three SRAM macro kinds |
| tb/ | reference model and self-checking testbench `dru_tb` |
| constraints/ | SDC for the func and shift modes |
| flow/ | OpenROAD-flow-scripts configuration and our Tcl hooks |
| scripts/ | floorplan, Vt-mix, timing, bump-plan and picture scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, ports and registers, design review |
| runs/ | run table and run records |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys
with read_slang, Verilator 5 and Icarus Verilog. Only SIGNOFF PASS is signed
off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with the
floorplan, Vt-mix and placement timing checks, and `signoff run --early` on the
placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS (about 65
minutes of flow on 8 cores), then runs `signoff run signoff/dru.toml` and the
project's own checks (floorplan, scan chains, Vt mix, clock tree, timing per
mode and corner, four-state reset simulation, scan shift simulation), and fails
at the end if any failed. `make views` writes the hand-off views (GDS, LEF, SS
and FF Liberty, netlist, SPEF, SDC) to build/views/. Stage targets: `make
synth`, `floorplan`, `place`, `cts`, `route`, `finish`. Build results go under
build/, which may be a link to a cache folder.
