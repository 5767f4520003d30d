# Flandreau-DRU

Flandreau-DRU is the disparity refinement unit of a stereo depth processor. It
checks the left disparity map of the stereo matcher against the right map,
labels the connected segments of the surviving pixels, fits a plane to each
segment and fills the invalid pixels from it, in two passes over each 32-row
stripe. It is one flat ASAP7 block (`dru`) at 1.0 GHz with seven SRAM macros,
three AXI4-Stream ports and an AXI4-Lite register interface.

![Placement, standard cells coloured by Vt: RVT blue, LVT orange, SLVT red; macros grey](doc/images/placement.png)

The picture is the detailed placement of run 02. The block is not signed off
yet: it has been taken through placement, and the clock tree, routing and the
sign-off run are the next work.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Stripe period, 1280 × 32, full segment table | at most 90,112 cycles (2.2 a pixel) | 84,426 cycles (2.06 a pixel), all 64 labels solved as full planes | RTL testbench, `+test=workload`, commit b6a92a5 |
| Setup at SS (0.63 V, 100 C), 1.0 ns, 5% OCV, 30 ps uncertainty | slack ≥ 0 | −14.5 ps after detailed placement, estimated wires | run 02 |
| Hold at FF and SS | slack ≥ 0 | not measured (no clock tree yet) | |
| Port budgets (stream 400/450 ps, AXI4-Lite 1.0 ns) | met | met at placement, worst +168 ps | run 02 |
| Placed standard cells | about 50,000 | 46,146 before the clock tree and repair | run 02 |
| Utilization | 54% at RTL freeze | 54.0% at global placement, core 201.96 × 99.36 um, die 206.28 × 103.68 um | CI flow, commit after run 02 |
| SLVT share | at most 35% | 6.9% | run 02, placement |
| RVT share | at least 30% | 88.1% | run 02, placement |
| Static IR drop | at most 3% a rail | not run | |
| Sign-off | SIGNOFF PASS | not run on a routed layout | |

SEG_DEPTH is 64, chosen at the first synthesis (runs/01_first_placement.rst).
Figures at placement rest on estimated wires and on the typical-only
Liberty of the SRAM macros, so they are estimates.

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

It runs the testbench and mutants through `signoff run --only
lock,design,bench,mutants`, the flow through global placement with the
floorplan, Vt-mix and placement timing checks, and `signoff run --early` on the
placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make
check-floorplan`, `make vt-mix`, `make timing-place`. Build results go under
build/, which may be a link to a cache folder.
