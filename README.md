# Flandreau-DRU

Flandreau-DRU is the disparity refinement unit of a stereo depth processor. It
checks the left disparity map of the stereo matcher against the right map,
labels the connected segments of the surviving pixels, fits a plane to each
segment and fills the invalid pixels from it, in two passes over each 32-row
stripe. It is one flat ASAP7 block (`dru`) at 1.0 GHz with seven SRAM macros,
three AXI4-Stream ports and an AXI4-Lite register interface. Its derivative
`dru128`, the same block with the segment table at the planned 128 entries,
is built beside it and has been through a first full pass (see Derivative
dru128). dru stays as released.

![Routed layout, standard cells coloured by Vt: RVT blue, LVT orange, SLVT red; macros grey; fill dark](doc/images/routed.png)

The picture (`make picture`) is the recovered layout of release 1.1 (run
15b). Release 1.1 (below) was built by run 15b from a clean checkout: the
flow took the block to GDS, moved cells back to RVT where setup allowed, and
the hold ECO found no endpoint below 10 ps of hold slack.
`signoff run signoff/dru.toml --release` gives **SIGNOFF PASS** on the
result, and the project's own checks (floorplan, scan chains, Vt mix, clock
tree, timing and hold margin per mode and corner, four-state reset
simulation, scan shift simulation, clock gates, view read-back) all pass.
signoff/pending is empty.

Run 17 rebuilt release 1.1 from an empty build folder with the present shift
constraints, which time every register and macro pin in shift mode (release
1.1's timed only the registers on ungated clock branches there). It gave
SIGNOFF PASS and every own check passed. Each recorded figure equals release
1.1's, except that the timed endpoints gained the fifteen clock gates' SE
pins (runs/17_shift_constraints.rst).

## Targets and results

Recovered databases of run 15b (release 1.1) and run 12 (release 1.0).
Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

| Target | Requirement | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Stripe period, 1280 × 32, full segment table | at most 90,112 cycles (2.2 a pixel) | 84,426 cycles (2.06 a pixel) | 84,426 cycles | testbench `+test=workload`, frozen RTL a737f6a |
| Setup at SS (0.63 V, 100 C), 1.0 ns, 5% OCV, 30 ps uncertainty | slack ≥ 0 | +9.3 ps (func), +238.9 ps (shift, every register, run 17a) | +19.9 ps, +238.9 ps (shift, ungated registers only) | sign-off |
| Hold at FF and SS, func and shift | slack ≥ 0 | +10.2 ps (FF), +41.4 ps (SS), both modes (run 17a) | +10.4 ps, +18.2 ps | sign-off |
| Hold margin, every endpoint but ports, func and shift, SS and FF | at least 10 ps (chosen margin) | 0 endpoints below | not checked | own script |
| Port budgets (stream 400/450 ps, AXI4-Lite 1.0 ns) | met, port skew within limits | met, port skew 17.7 ps | met, 21 ps | sign-off |
| Placed standard cells | about 50,000 | 50,425 (taps, fill and decap excluded) | 54,234 | sign-off |
| Hold buffers | at most 2,500 (release 1.1) | 1,830 (3.6% of the cells) | 5,637 (10.4%) | `make hold-buffers` |
| Utilization | 54% at RTL freeze | 53.1%; die 212.76 × 108.00 um (22,978 um²) | 54.1%, same die | sign-off and own script |
| Clock skew and mean insertion at SS | (own measurement) | clk 43.7 ps, 411 ps; axil_clk 64.0 ps, 431 ps | clk 58.5 ps, 406 ps; axil_clk 65.4 ps, 433 ps | own script |
| Clock pin slew at SS / TT / FF | no worse than release 1.0 | 46.4 / 35.6 / 33.9 ps | 52.8 / 40.7 / 37.5 ps (rebuilt) | own script |
| Clock slew at register pins, typical | at most 60 ps | 35.6 ps | 40.7 ps | sign-off |
| SLVT share | at most 35% | 3.6% | 3.4% | own script |
| RVT share | at least 30% | 96.0% | 96.2% | own script |
| Static IR drop | at most 3% a rail | 1.67% VDD, 1.52% VSS | 1.67%, 1.52% | sign-off |
| Standard-cell leakage, SS / TT | below release 1.0's (release 1.1) | 214.2 / 28.2 uW | 221.0 / 28.8 uW | own script |
| Power on the workload | below release 1.0's (release 1.1) | 43.58 mW, of which macros 35.68 mW (estimate), cells 7.91 mW | 43.68 mW, macros 35.68 mW | sign-off |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | same | sign-off |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS (29 checks, goals and record included), every own check and the view read-back pass; again with the present shift constraints | same (29 checks) | runs 15b, 17a and 12 |

Release 1.0's clock pin slew is the corrected clock tree check on a rebuild
of release 1.0 (run 14). The check had counted five dummy loads as register
clock pins, and read 65.4, 41.6 and 37.5 ps on release 1.0 itself.

SEG_DEPTH is 64, chosen at the first synthesis (runs/01_first_placement.rst).

The sign-off limits plan 100,000 cells (setting `cells`), twice the estimate
of about 50,000 that the requirements give, so the size check's bar of 1.5
times the plan is loose. Synthesis gives 49,128 cells (sign-off figure
synth_cells, every cell of the synthesized netlist, in runs/signoff.csv), of
which 45,223 are neither buffers nor ties (the size check's count, which it
holds to 1.5 times the plan). Both are within 1.5 times 50,000.

## Derivative dru128

dru128 is dru with the segment table at the planned 128 entries. Its top
`dru128` holds the frozen RTL at SEG_DEPTH = 128, with exactly dru's ports,
pin order, pin offsets from the south-west corner, clocks and modes, in its
own outline of 216.00 × 110.16 um, sized from its first layout after global
routing (runs/16_dru128_first_pass.rst). Its first full pass, run 16b at
commit 2abac1b, went to GDS through the Vt stage and the ECO, and `signoff
run signoff/dru128.toml` gave **SIGNOFF PASS** (28 checks, with the die-area
and stripe-period goals; the record was written by that run, not compared).
Every own check passed on it (floorplan, scan chains, Vt mix, clock tree at SS, TT and FF, timing and hold margin in both modes at SS and FF, reset and scan shift simulations, clock gates), `make views` gave VIEW READBACK PASS, and `make hold-buffers` counted 1,899 hold buffers. Run 17b rebuilt it from
an empty build folder with the present shift constraints, which time every
register in shift mode: SIGNOFF PASS (29 checks, the record compared with run
16b's figures), every own check passed, and every figure below is unchanged.
dru128 is not released: its release 2.0 follows as
the next job, once its outline has joined the locked limits. Picture:
doc/images/dru128_routed.png.

| Figure (recovered database, SS unless noted) | dru128, runs 16b and 17b | dru, release 1.1 and run 17a |
|---|---|---|
| Stripe period, full table | 86,794 cycles (2.12 a pixel) | 84,426 cycles |
| Unlabeled / unfilled pixels on dru128's workload stripe | 3,959 / 67 (at 64 entries, model: 19,282 / 67) | - |
| Setup, func / shift (shift: every register, run 17) | +1.8 / +242.3 ps | +9.3 / +238.9 ps |
| Hold at FF / SS | +10.9 / +38.5 ps | +10.2 / +41.4 ps |
| Labeler loop | +20.5 ps | +9.3 ps |
| Port skew | 13.9 ps | 17.7 ps |
| Synthesized / placed cells | 54,201 / 55,057 | 49,128 / 50,425 |
| Hold buffers (scan, functional, macro) | 1,899 (518, 453, 928); 1,972 by any name | 1,830 (621, 411, 798) |
| Clock skew / mean insertion, clk | 63.8 / 424 ps (SS), 30.4 / 241 ps (FF) | 43.7 / 411 ps (SS) |
| Clock pin slew SS / TT / FF | 62.1 / 50.3 / 44.8 ps | 46.4 / 35.6 / 33.9 ps |
| SLVT / RVT | 3.1% / 96.5% | 3.6% / 96.0% |
| Static IR drop VDD / VSS | 1.83% / 1.81% | 1.67% / 1.52% |
| Power on the workload (macros estimated) | 44.53 mW | 43.58 mW |
| Cell leakage SS / TT | 208.5 / 26.7 uW | 214.2 / 28.2 uW |
| Die, utilization | 23,795 um², 54.0% | 22,978 um², 53.1% |

Open on dru128: setup at SS is +1.8 ps on a segment-table write-data pin
behind three hold buffers, and the clock pin slew is above release 1.1's at
every corner, worst at the previous-row macro's clock pin. Mutants 16 and 94
survive on dru128's configuration (Known weaknesses). The run record gives
the next step for each.

## Release 1.1

Release 1.1 is commit ae83c0b. Run 15b built it from a clean checkout with
an empty build folder, `make signoff SIGNOFF_ARGS=--release`, and gave
SIGNOFF PASS with nothing open, the record check within 2% of
runs/signoff.csv, which run 15a had renewed with `--record` on the same
flow (runs/15_release.rst). `make views` then built the hand-off views and
read them back, VIEW READBACK PASS, and `make hold-buffers` counted the
cells added for hold.

Release 1.1 recovers release 1.0's hold buffers in the physical design
alone, at the same RTL, constraints, outline, pins and macros. Run 13
(runs/13_hold_causes.rst) measured the causes on a rebuild of release 1.0,
and runs 13 and 14 tried the fixes at the clock tree stage and routed them
(runs/14_recovery_routed.rst). The flow now differs from release 1.0 in
four places:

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
- The Vt stage keeps 15 ps of setup in place of 20, which brings the cell
  leakage below release 1.0's.

The hold repair margin stays at 20 ps: 1% of endpoints lose 10.2 ps or more
of hold between the estimated and the routed wires at FF. The final timing
check fails on any endpoint other than a port below 10 ps of hold slack, in
both modes at SS and FF.

| Hold buffers by class (`make hold-buffers`) | Release 1.1 | Release 1.0 |
|---|---|---|
| on scan hops | 621 | 2,761 |
| on functional register hops | 411 | 666 |
| on macro inputs | 798 | 2,210 |
| all, of which HB4xp67 | 1,830, 1,818 | 5,637, none |
| clock tree buffers and dummy loads | 605 and 219 | 605 and 219 |
| delay cells by other names, tree cells beyond release 1.0's | none | none |

The integration notes give release 1.1's clock insertion, reference register
arrivals, port timing and read-back, and list what changed for the chip. The
input setup margins at SS fell, because the hold delay cells at the input
pins are slower at SS: m_axis_result_tready keeps 17.0 ps (release 1.0's
stream inputs 24.7 ps) and the AXI4-Lite inputs 23.3 ps (99.3 ps).

Open at release 1.1:

- Mutants 18, 20 and 24 survive the sign-off mutant run (Known weaknesses).
- Power, leakage and IR-drop figures rest on the SRAM macros' typical-only
  Liberty and the stated macro power, so they are estimates, as are the
  slacks of paths through the macros.
- Setup at SS is +9.3 ps, against +19.9 ps in release 1.0. The worst path is
  the labeler's one-cycle loop across two leaves of the pass-one branch
  (runs/15_release.rst gives the next step).
- The clock insertion was not lowered (411 and 431 ps at SS), and the
  segment table's write clocks keep their hold buffers (798 on macro
  inputs). Their write data pins keep 15.5 to 18.5 ps of setup at SS
  (release 1.0: 31 to 41 ps), and the enable of quarter 3's write clock gate
  35.5 ps (release 1.0: 331 ps), since hold repair put HB cells on those
  paths. Below 40 ps the hold ECO adds no buffer on a pin.
- The dummy load clkload0 and the solve gate's clock input have the slowest
  clock tree pins, 75.1 and 98.2 ps at SS (release 1.0: 66.5 and 92.3 ps).
  No limit applies to tree pins, and the register, latch and macro pins are
  faster than in release 1.0.

## Release 1.0

Release 1.0 is commit a31dd83, built by run 12 from a clean checkout with
an empty build folder (runs/12_release.rst). `make signoff` rebuilt the
recovered database and ran the own checks, which all passed. sign-off
refuses `--release` together with `--record`, so the release bars were run
by hand on the same build, which gave SIGNOFF PASS with nothing open and
both goals met. `make views` read the views back, VIEW READBACK PASS. It
carried 5,637 hold buffers in 54,234 placed cells. Release 1.0 stays
buildable from its commit.

## Hand-off views

`make views` writes the views to build/views/BLOCK/, building the recovered
database first if it is missing. dru's are:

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
read-back. On release 1.1 every port group through the LEF and Liberty lies
within 1.9 ps of the block's own slack, and the flat top reads internal
setup and hold exactly as the block alone.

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
- On dru128's configuration two other mutants survive, within the bar (29 of
  30 and 19 of 20 caught): the test enable of quarter 3's write clock gate
  inverted (16), which leaves that clock running while the macro's own write
  enable still gates every write, and the reset of the control's solve_start
  flop stuck at 0 (94), which only a core reset shorter than the specified 16
  cycles, landing as pass one ends, could show. No test at the pins reaches
  either.
- On dru128 the ECO stage routes the whole block again once it inserts
  anything (about 30 minutes), because rerouting only the touched nets
  stopped on a pin without access point (DRT-1231) that the ECO had not
  touched (run 16b).
- Synthesis maps the adders after the segment-table macros as if the macro
  output arrived at time 0. The RTL now registers the macro words first, but
  any new path from a macro output into logic is sized optimistically.
- The clock tree holds 10 balance buffers on axil_clk and six delay buffers on
  clk's ungated branch, about 400 ps of insertion at SS. The balance is set at
  SS, so at FF axil_clk reaches its registers about 13 ps after clk in
  release 1.1.
- Hold at FF is the thinnest margin, +10.2 ps in release 1.1. The hold ECO
  buffers every endpoint below 10 ps, and the final timing check fails on
  any endpoint other than a port below it. This margin is a chosen one. The
  view read-back of `make views` measures how hold inside the block reads at
  a one-instance top against the block alone.
- The scan shift simulation runs on cell models without delays, with
  10 ps of clock-to-output added to the flops, so it checks the chains'
  order and polarity, not their hold, which rests on timing alone.
- The global route and detailed route databases differ from build to build
  of the same inputs, while their DEF (placement, netlist, wiring) and the
  routing guides are byte for byte the same. The difference is the order of
  the pin access points that global routing records, and the lists of pins
  that use them (runs/15_release.rst). The detailed router computes pin
  access again and reads the guides from the database, which are equal, so
  the layout does not depend on it.
- The Liberty views time func mode only, because each output's two arcs are
  conditional on scan_en low.
- scan_en reaches its loads through a chain of a dozen buffers that repair
  built for slew alone, since the flow's SDC leaves scan_en free under a
  false path. It arrives at the farthest clock gates about 2.2 ns after the
  pin at SS, and shift setup there is still +435 ps or more (run 17). The
  scan flops' SE pins sit on the same chain, and no mode times them, because
  scan_en is constant within each.
- The hold ECO's detailed route walks the whole die however few nets changed
  (run 11: 23 minutes on 8 threads for 20 buffers).
- The flow's own IR report at the final stage (5.7%) feeds the grid from
  other points than the bump plan, and is not used; sign-off's ir check with
  the bump plan is.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, tops `dru` and `dru128` |
| designs/ | design description of dru128 (dru's is design.json) |
| models/ | behavioural models of the three SRAM macro kinds |
| tb/ | reference model and self-checking testbench `dru_tb`, for both blocks |
| constraints/ | SDC for the func and shift modes |
| flow/ | OpenROAD-flow-scripts configuration and our Tcl hooks |
| scripts/ | floorplan, Vt-mix, timing, bump-plan and picture scripts |
| signoff/ | sign-off configuration of each block, locked limits and open items |
| doc/ | specification, ports and registers, integration notes of each block, design review |
| runs/ | run table and run records |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys
with read_slang, Verilator 5 and Icarus Verilog. Only SIGNOFF PASS is signed
off.

## Commands

Every target acts on one block, `BLOCK=dru` (the default) or `BLOCK=dru128`,
and `ci` and `signoff` take both blocks in turn. Each block's results go
under build/results/asap7/BLOCK/.

The test command, which CI runs through `.ci/run`:

    make ci

For each block it runs the testbench, coverage and mutants through `signoff
run --only lock,design,bench,coverage,mutants`, the bank clock-gate check,
the flow through global placement with the floorplan, scan, Vt-mix and
placement timing checks, and `signoff run --early` on the placed database.
On a clean clone of the dru128 work (run 16) it took 46 minutes for both
blocks, with a detailed route running beside it.

`make signoff` rebuilds every stage of each block from a clean checkout to
GDS, runs the Vt stage and the hold ECO (`make recover`), then runs `signoff
run signoff/BLOCK.toml` on the recovered database and the project's own
checks (floorplan, scan chains, Vt mix, clock tree, timing, hold margin and
unconstrained endpoints per mode and corner, four-state reset simulation, scan
shift simulation), and
fails at the end if any failed. An own check that fails counts as open where
signoff/pending lists it as `own/BLOCK/CHECK`, as sign-off treats its own
pending rows. The blocks are built one after the other, since two detailed
routes at once would need about 42 of the machine's 47 GB. In run 15b
(release 1.1), at NUM_CORES = 8 on a 15-core machine with 47 GB, dru took 2
hours 12 minutes: the flow to GDS 65 minutes (detailed route 29, at a peak of
19.7 GB), the Vt stage and the recovered copy 15, sign-off 20 and the own
checks 32. dru128's times are in runs/16_dru128_first_pass.rst. A hold ECO
that has buffers to route adds 25 to 55 minutes (runs 12 and 16b). `make
views` takes 12 minutes more. Each own check has been seen to fail on a bad
input (runs/own_checks_on_bad_inputs.rst).

`make signoff-block BLOCK=...` signs off one block, and `make signoff-base`
judges its routed database ahead of the Vt stage. `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv. sign-off refuses `--release`
and `--record` in one run, so a release runs `SIGNOFF_ARGS=--release` against
the recorded figures. `make views` writes the hand-off views and reads them
back (see Hand-off views). `make clock-gates` runs the bench with the bank
clock-gate checker bound in (also part of `make ci`), `make hold-buffers`
counts the hold buffers and clock tree cells of the recovered database, and
`make hold-causes` measures the macro clocks, the scan and functional hops by
clock branch, and the estimated against the routed hold slack. `make
labeler-loop` reports the labeler loop's slack, leaves and clock arrivals at
placement, after the tree and routed, `scripts/hold_trace.tcl` finds the hold
buffers on the segment-table write paths and the result TREADY input and the
endpoints they serve, and `make unit-sizes` gives cells, flops and area by
unit of both blocks from a hierarchical synthesis. Stage targets: `make
synth`, `floorplan`, `place`, `cts`, `route`, `finish`. Build results go
under build/, which may be a link to a cache folder.
