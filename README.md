# Flandreau-DRU

Flandreau-DRU is the disparity refinement unit of a stereo depth processor. It
checks the left disparity map of the stereo matcher against the right map,
labels the connected segments of the surviving pixels, fits a plane to each
segment and fills the invalid pixels from it, in two passes over each 32-row
stripe. It is one flat ASAP7 block (`dru`) at 1.0 GHz with seven SRAM macros,
three AXI4-Stream ports and an AXI4-Lite register interface.

![Routed layout, standard cells coloured by Vt: RVT blue, LVT orange, SLVT red; macros grey; fill dark](doc/images/routed.png)

The picture (`make picture`) is the recovered layout of run 11, which run 12
repeated figure for figure. Release 1.0 (below) was built by run 12 from a
clean checkout: the flow took the block to GDS, moved cells back to RVT where
setup allowed and raised the last thin hold paths with 20 routed RVT
buffers. `signoff run signoff/dru.toml --release` gives **SIGNOFF PASS** on
the result, and the project's own checks (floorplan, scan chains, Vt mix,
clock tree, timing per mode and corner, four-state reset simulation, scan
shift simulation, clock gates, view read-back) all pass. signoff/pending is
empty.

## Targets and results

Recovered database of run 12 (release 1.0) unless noted. Figures that involve the SRAM
macros rest on their typical-only Liberty and are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Stripe period, 1280 × 32, full segment table | at most 90,112 cycles (2.2 a pixel) | 84,426 cycles (2.06 a pixel), all 64 labels solved as full planes | testbench `+test=workload`, frozen RTL a737f6a |
| Setup at SS (0.63 V, 100 C), 1.0 ns, 5% OCV, 30 ps uncertainty | slack ≥ 0 | +19.9 ps (func), +238.9 ps (shift) | sign-off, run 12 |
| Hold at FF and SS | slack ≥ 0 | +10.4 ps (FF), +18.2 ps (SS) | sign-off, run 12 |
| Port budgets (stream 400/450 ps, AXI4-Lite 1.0 ns) | met, port skew within limits | met, port skew 21 ps | sign-off, run 12 |
| Placed standard cells | about 50,000 | 54,234 (taps, fill and decap excluded) | sign-off, run 12 |
| Utilization | 54% at RTL freeze | 54.1%; core 208.44 × 103.68 um, die 212.76 × 108.00 um (22,978 um²) | sign-off and own script, run 12 |
| Clock skew and insertion at SS | (own measurement) | clk 58.5 ps skew, 406 ps mean insertion; axil_clk 65.4 ps, 433 ps | own script, run 12 |
| Clock slew at register pins, typical | at most 60 ps | 40.7 ps | sign-off, run 12 |
| SLVT share | at most 35% | 3.4% (6.9% before the Vt stage) | own script, run 12 |
| RVT share | at least 30% | 96.2% (88.3% before) | own script, run 12 |
| Static IR drop | at most 3% a rail | 1.67% VDD, 1.52% VSS | sign-off, run 12 |
| Standard-cell leakage | (recorded; the SLVT cap comes from the standby budget) | 221 uW at SS, 28.8 uW at TT | own script, run 12 |
| Power on the workload | (recorded) | 43.7 mW, of which macros 35.7 mW (estimate) | sign-off, run 12 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off, run 12 |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS (29 checks, goals and record included), every own check and the view read-back pass | run 12 |

SEG_DEPTH is 64, chosen at the first synthesis (runs/01_first_placement.rst).

The sign-off limits plan 100,000 cells (setting `cells`), twice the estimate
of about 50,000 that the requirements give, so the size check's bar of 1.5
times the plan is loose. Synthesis gives 49,128 cells (sign-off figure
synth_cells, every cell of the synthesized netlist, in runs/signoff.csv), of
which 45,223 are neither buffers nor ties (the size check's count, which it
holds to 1.5 times the plan). Both are from runs 11 and 12, and both are
within 1.5 times 50,000.

## Release 1.0

Release 1.0 is commit a31dd83. Run 12 built it from a clean checkout with an
empty build folder (runs/12_release.rst). `make signoff` rebuilt the
recovered database and ran the own checks, which all passed. sign-off
refuses `--release` together with `--record`, so the release bars were run
by hand on the same build, `signoff run signoff/dru.toml -D
variant=recovered --release`, which gave SIGNOFF PASS with nothing open and
both goals met (stripe period and die area). `make views` then built the
hand-off views and read them back, VIEW READBACK PASS.

`make views` writes the views to build/views/, building the recovered
database first if it is missing:

| File | Contents |
|---|---|
| dru.gds | layout |
| dru.lef | abstract, each used layer blocked over the block |
| dru_slow.lib, dru_fast.lib | timing models at SS and FF, func mode |
| dru.v | routed netlist |
| dru.spef | parasitics, one extraction for every corner |
| dru_func.sdc, dru_shift.sdc | constraints of each mode |
| dru_vt_mix.rpt | Vt shares by count and by area, leakage at SS, TT and FF |
| readback/compare.txt | the views timed in a one-instance top against the block |

The integration notes (doc/integration.rst) describe each view and the
read-back. On the release layout every port group through the LEF and
Liberty lies within 1.9 ps of the block's own slack, and the flat top reads
internal setup and hold exactly as the block alone. Open at the release:

- Mutants 18, 20 and 24 survive the sign-off mutant run (Known weaknesses).
- Power, leakage and IR-drop figures rest on the SRAM macros' typical-only
  Liberty and the stated macro power, so they are estimates, as are the
  slacks of paths through the macros.
- 5,637 hold buffers, 10.4% of the placed cells. Half are on scan hops, and
  1,538 of those 1,852 hops would hold without their buffers in the final
  timing (runs/12_release.rst). They are the first candidate for area and
  power recovery.

## Hold-buffer recovery (release 1.1, in progress)

Release 1.0 carries 5,637 hold buffers. Run 13 (runs/13_hold_causes.rst)
measured where they come from on a rebuild of release 1.0 and tried four
changes at the clock tree stage. Three are in the flow:

- The HB delay cells are free for hold repair from the clock tree on.
  HB4xp67 gives about 34 ps at FF for 1.4 times the area of a BUFx2, which
  gives 13.
- The scan chains are ordered again after the tree, by clock branch and
  leaf net, with each chain's first and last flops, lockup latch and
  synchronizer pairs kept (`flow/scan_restitch.tcl`).
- The clock gates of the three single-port macros move up the ungated
  branch to an earlier tap, where the macros' inputs and gate enables keep
  their setup (`flow/macro_clocks.tcl`). The segment table's clocks stay,
  since its write data arrives late from the solver and its read data
  reaches its write pins within the cycle.

The hold repair margin stays at 20 ps: 1% of endpoints lose 10.2 ps or more
of hold between the estimated and the routed wires at FF. The final timing
check now fails on any endpoint other than a port below 10 ps of hold
slack, in both modes at SS and FF.

Run 14 (runs/14_recovery_routed.rst) routed the result. A clean checkout of
6dfc235, the present flow, gave SIGNOFF PASS with 1,830 hold buffers (3.6%
of 50,425 placed cells, against 5,637 of 54,234), no ECO buffer, every
endpoint at 10 ps of hold or more, and 7.91 mW in the cells on the
workload (release 1.0: about 8.0 mW). Its `--record` run renewed
runs/signoff.csv. The scan shift simulation failed there on a zero-delay
race that the new chain order exposed; it now gives the flop models 10 ps
of clock-to-output and passes.

The clock tree check judged five dummy loads (CKINVDCx14) as register clock
pins, against its own rule, and release 1.0's clock pin slew of 65.4, 41.6
and 37.5 ps at SS, TT and FF came partly from one of them. Corrected
(commit f4a71bf), it reads 52.8, 40.7 and 37.5 ps on rebuilt release
1.0 ahead of the Vt stage and 46.4, 35.6 and 33.9 ps on run 14b. The dummy
load itself, clkload0, went from 66.5 to 75.1 ps at SS, because its net was
routed longer through the west end, where the reordered chains turn, and
the solve gate's clock input beside it from 92.3 to 98.2 ps. Sizing up that
net's driver (attempt 14c) unbalanced the branches and was taken out.

Run 14b's cell leakage was 221.1 and 29.3 uW at SS and TT, against 221.0
and 28.8 uW, because the Vt stage, keeping 20 ps of setup, kept a few more
SLVT cells (3.8% against 3.4%) with setup at +9.3 ps in place of +19.9 ps.
The stage now keeps 15 ps (commit 90a37ae). Run again on 14b's routed
database it gives 214.2 and 28.2 uW with setup still at +9.3 ps (run 14d).
A full `make signoff` with it had not finished when this was written, and
runs/signoff.csv still holds 14b's figures, so release 1.1 waits for that
run, a new `--record` run and the release run.

Release 1.0 stays the release, buildable from a31dd83.

## RTL freeze

The RTL is frozen at commit a737f6a, after the registered segment-table read
words of the fold (b311cb8) and of the moment accumulation (a737f6a). Coverage
runs in CI from then on. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

## Known weaknesses

- Three mutants of the last draw survive the testbench, and no test at the
  ports can show them: a write-mask bit of entry bit 246, which is written 0
  and never read (18); the pass-one clock gate held open, which only reloads
  data flops that nothing reads outside a valid beat (20); and the solver's
  busy term stuck at 0, which feeds only a gate enable that the solve phase
  already holds high (24). The own clock-gate check (`make clock-gates`)
  catches 20, but the sign-off mutant run cannot use it, since its bench may
  not reach inside the design. The same check passes with 24.
- Synthesis maps the adders after the segment-table macros as if the macro
  output arrived at time 0. The RTL now registers the macro words first, but
  any new path from a macro output into logic is sized optimistically.
- The clock tree holds 10 balance buffers on axil_clk and six delay buffers on
  clk's ungated branch, about 400 ps of insertion at SS. The balance is set at
  SS, so at FF axil_clk reaches its registers about 20 ps after clk.
- Hold at FF is the thinnest margin, +10.2 ps in run 14. The hold ECO
  buffers every endpoint below 10 ps, and the final timing check fails on
  any endpoint other than a port below it. This margin is a chosen one. The
  view read-back of `make views` measures how hold inside the block reads at
  a one-instance top against the block alone.
- The scan shift simulation runs on cell models without delays, with
  10 ps of clock-to-output added to the flops, so it checks the chains'
  order and polarity, not their hold, which rests on timing alone.
- The global route and detailed route databases differ from build to build
  of the same inputs, while their DEF (placement, netlist, wiring) and the
  routing guides are byte for byte the same (run 14). What differs was not
  found.
- The Liberty views time func mode only, because each output's two arcs are
  conditional on scan_en low.
- The hold ECO's detailed route walks the whole die however few nets changed
  (run 11: 23 minutes on 8 threads for 20 buffers).
- The flow's own IR report at the final stage (5.7%) feeds the grid from
  other points than the bump plan, and is not used; sign-off's ir check with
  the bump plan is.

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
lock,design,bench,coverage,mutants`, the bank clock-gate check, the flow through global placement with the
floorplan, Vt-mix and placement timing checks, and `signoff run --early` on the
placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
Vt stage and the hold ECO (`make recover`), then runs `signoff run
signoff/dru.toml` on the recovered database and the project's own checks
(floorplan, scan chains, Vt mix, clock tree, timing and hold margin per
mode and corner, four-state reset simulation, scan shift simulation), and
fails at the end if any failed. In run 14b, at NUM_CORES = 8 on a 15-core
machine that also ran a second build, the flow to GDS took 62 minutes
(detailed route 28), sign-off 20 minutes, and the whole target 2 hours
10 minutes; a hold ECO that has buffers to route adds 25 to 55 minutes. Each own check has been seen to fail on a
bad input (runs/own_checks_on_bad_inputs.rst). `make signoff-base` judges the routed
database ahead of the Vt stage. `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv. sign-off refuses `--release` and `--record` in one run, so a
release runs `SIGNOFF_ARGS=--release` against the recorded figures.
`make views` writes the hand-off views and reads them back (see the release
section). `make clock-gates` runs the bench with the bank clock-gate checker
bound in (also part of `make ci`), `make hold-buffers` counts the hold
buffers and clock tree cells of the recovered database, and `make
hold-causes` measures the macro clocks, the scan and functional hops by
clock branch, and the estimated against the routed hold slack. Stage targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `finish`. Build results go under build/, which may
be a link to a cache folder.
