Run 14: the recovery flow routed and signed off
===============================================

Run 14 takes attempt 13d (HB delay cells, single-port macro clocks on
earlier taps, chains ordered by clock branch and leaf net) to the recovered
database three times:

- 14a continues 13d's build from its global route, in a working copy of
  commit 6dfc235, through ``make recover``, ``make hold-buffers``, ``make
  hold-causes`` and the own layout checks.
- 14b is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
  6dfc235 with build/ empty, beside 14a, at NUM_CORES = 8 on the 15-core
  machine.
- 14c adds the bank gate root sizing of commit a5aac6a, from release 1.0's
  placement, through the Vt stage.

14a and 14b gave the same layout (see Databases), so their figures are one
set.

Results of 14a and 14b
----------------------

The hold ECO found nothing to do in either build::

   [INFO FLW-0775] Vt stage: 1 drivers to SLVT; 0 setup and 0 hold endpoints miss, 0 pins over the slew limit
   [INFO FLW-0781] hold ECO: 0 endpoints below 10.0 ps of hold slack, 0 miss setup

``make hold-buffers`` on 14a::

   insertion stage           buffers
   clock tree                   1599
   global route                  231

   cell                      buffers
   HB4xp67_ASAP7_75t_R          1818
   BUFx2_ASAP7_75t_R              10
   HB1xp67_ASAP7_75t_R             2

   endpoint       mode          buffers   hops  per hop   delay ps   slack ps before ps
   flop SI        scan              621    618     1.00       45.1       62.2      15.8
   flop D         functional        411    346     1.27       41.1       62.3      16.6
   macro          functional        798    629     1.67       62.9       69.4      -4.6

   clock tree: 605 buffers and 219 dummy loads, against 605 and 214 in release 1.0
   hold buffers: 1830 of 50425 placed standard cells (3.63%, taps, fill and decap excluded), 186.4 um2
   cells added for hold or skew: 1835 (hold buffers 1830, delay cells by other names 0, clock tree cells beyond release 1.0 5)

The five "clock tree cells beyond release 1.0" are an artefact of the first
version of the census, which took release 1.0's 214 dummy loads from the
clock tree check. Counted by name on the rebuild of release 1.0, as the
census counts, there were 219, as in 14a; the census now compares with 219.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - 14a
   * - Hold buffers (all stages)
     - 5,637 BUFx2, 411.1 um2
     - 1,830 (1,818 HB4xp67), 186.4 um2
   * - on scan hops / functional hops / macro inputs
     - 2,761 / 666 / 2,210
     - 621 / 411 / 798
   * - Placed standard cells
     - 54,234
     - 50,425
   * - Setup WNS, func, SS / FF
     - +19.9 / +269.1 ps
     - +9.3 / +259.0 ps
   * - Hold WNS, func, FF / SS
     - +10.4 / +18.2 ps
     - +10.2 / +41.4 ps
   * - Setup and hold WNS, shift, SS / shift hold at FF
     - +238.9 / +31.8 ps / not reported
     - +238.9 / +41.4 ps / +10.2 ps
   * - Endpoints other than ports below 10 ps of hold (func, shift, SS, FF)
     - not checked
     - 0, 0, 0, 0
   * - Clock skew and mean insertion at SS, clk / axil_clk
     - 58.5 / 65.4 ps, 406 / 433 ps
     - 43.7 / 64.0 ps, 411 / 431 ps
   * - Clock pin slew, SS / TT / FF (clock tree check)
     - 65.4 / 41.6 / 37.5 ps
     - 75.1 / 48.0 / 33.9 ps (clkload0/A, clkload0/A, a synchronizer)
   * - SLVT / LVT / RVT
     - 3.4 / 0.4 / 96.2%
     - 3.8 / 0.4 / 95.8%
   * - Standard-cell leakage, SS / TT / FF
     - 221.0 / 28.8 / 19.5 uW
     - 221.1 / 29.3 / 19.8 uW
   * - Utilization
     - 54.1%
     - 53.1%

sign-off in 14b gave::

   figures: bench_stripe_cycles=84426 synth_cells=49128 die_area_um2=22978 core_area_um2=21611 cell_area_um2=7442.9 wire_length_um=2.547e+05 power_mw=43.586 ...
   SIGNOFF PASS dru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where no lock folder lies beside it, so lock was not
compared (CI compares it), and record wrote runs/signoff.csv instead of
comparing. Power on the workload is 43.59 mW, of which 35.68 mW in the
macros' estimate and 7.91 mW in the cells, against 43.68 mW in release 1.0
(about 8.0 mW in the cells).

The own layout checks passed in 14a and 14b (floorplan 40 of 40, scan
chains, Vt mix, clock tree at SS, TT and FF, timing and hold margin in both
modes at SS and FF, reset simulation on RTL and netlist) except the scan
shift simulation, which failed on chains 0 and 2::

   ERROR chain 0: scan_out[0] is 1 in shift cycle 929, expected 0
   ERROR chain 2: scan_out[2] is 1 in shift cycle 926, expected 0
   SCAN SHIFT FAIL (3219 errors)

so ``make signoff`` of 14b ended with ``make signoff: failed:
layout-checks`` after 7,827 s. The kit's cell models have no delays. A
flop whose clock passes more cells of the tree than the flop before it in
the chain then takes the new bit in the same time step. In release 1.0 each
hop between branches carried at least one hold buffer, which added a step
to the data. Ordered by branch, some hops between branches have none,
because their timing holds without one (shift hold at FF +10.2 ps). The
simulation now gives the flop and latch models 10 ps of clock-to-output
(commit 06c126d). It then passes on the netlists of 14a and 14b, and still
fails on a tied scan input (runs/own_checks_on_bad_inputs.rst).

Three targets of the recovery are missed in 14a:

- **Clock pin slew at SS and TT.** The worst clock pin is the input of the
  dummy load clkload0, a CKINVDCx14 on clknet_leaf_2_clk. That net is driven
  by a BUFx8 and also carries the root of the ungated delay chain and the
  pass-one and solve clock gates, 16 um apart. Its routed capacitance grew
  from 14.6 to 18.7 fF (the net runs through the west end, where the
  reordered scan chains turn), and its slew from 66.5 to 75.1 ps at SS.
  Every register clock pin stays at or below 46.4 ps at SS. 14c sized the
  driver up, which did not serve (below).
- **Leakage.** 3,809 fewer cells, but a larger SLVT share after the Vt
  stage (3.8%, 1,930 cells, against 3.4%), which keeps 20 ps of setup, and
  the SLVT cells set the leakage at SS. The worst setup path at SS before the Vt stage held +11.0 ps
  (release 1.0: +21.0), so the stage had less room.
- **Setup margin.** +9.3 ps in place of +19.9 ps (a target of the release
  only in that setup must be met).

Estimated against routed hold at FF on 14a (``make hold-causes``)::

   endpoints (fast)   count     mean     0.1%       1%       5%   median      max
   all                14603     -0.1    -15.4     -6.3     -2.8     -0.3     35.2

The tail is shorter than on release 1.0 (-10.2 ps at 1%), so the 20 ps
margin keeps every endpoint above 10 ps after routing, and the ECO had
nothing to do.

Macro clocks on 14a, in ps (``make hold-causes``)::

   macro clock pin (slow)                   early    late | in setup  launch capture |  in hold  launch capture | rd setup | ena setup
   front.prev_row.ram.macro/clk             316.0   366.9 |    173.9   439.8   316.0 |    128.7   355.9   366.9 |    591.7 |     83.2
   front.row_a.macro/clk                    343.2   400.1 |    348.4   439.8   343.2 |    104.9   377.2   400.1 |    491.4 |    228.6
   front.row_b.macro/clk                    344.4   401.8 |    228.1   449.2   344.4 |    106.3   365.9   401.8 |    543.5 |    249.1
   segment.g_quarter[1].macro.macro/wclk    394.8   462.3 |     18.0   466.4   394.8 |     91.9   385.7   462.3 |        - |     66.4
   segment.g_quarter[3].macro.macro/wclk    395.1   462.7 |     20.3   458.3   395.1 |    103.2   387.8   462.7 |        - |     35.5

   macro clock pin (fast)                   early    late |  in hold  launch capture
   front.prev_row.ram.macro/clk             182.3   212.0 |     24.9   199.7   212.0
   front.row_a.macro/clk                    195.4   227.6 |     21.7   213.0   227.6
   front.row_b.macro/clk                    196.7   229.3 |     15.4   207.2   229.3

The moved macros now see the clock 10 to 18 ps before the registers that
feed them at FF (early arrivals), against 4 to 15 ps after in release 1.0, and their inputs keep 174 to 348 ps of setup at SS and 83 ps or more
at the gate enables. The segment table's write clocks did not move, yet
their write pins keep only 18 to 24 ps of setup at SS, below the hold
ECO's 40 ps floor, and the enable of g_quarter[3]'s write gate 35.5 ps
(release 1.0 before the Vt stage: 331 ps). The HB cells on those enables
and write data are slow at SS, and the Vt stage then spends the rest down
to its margin.

Databases
---------

14a and 14b had the same clock tree database (f5816dc1), then different
global route databases (3887da5c and ebda0cc4) and detailed route databases
(f1e86d51 and 44c2be76). A third global route of 14a's clock tree database
gave d82922a7. The DEF of the three global route databases is byte for byte
the same, and so are their routing guides, in database order. The routed
databases of 14a and 14b also write the same DEF, byte for byte: placement,
netlist and wiring are equal. The files differ in data that DEF does not
carry, which was not identified. The layout does not depend on it.

14c: bank gate root sizing
--------------------------

14c sized the BUFx8 that drives clknet_leaf_2_clk to BUFx16f after the
tree. The dummy load's slew fell as intended, but the net feeds the
pass-one and solve branches and the delay chain only, so those reached
their registers earlier than the pass-two, right-writer and axil_clk
branches. Before the Vt stage::

   clk       slow       7261     365.6     392.2     432.3     66.8
   clk       slow         73 port registers (input) offset from the mean: 17.1 to 30.1 ps
   clock pin slew at slow: worst 60.2 ps at segment.moments.add_read[63]$_DFF_P_/CLK
   clock pin slew at typical: worst 48.3 ps at segment.moments.add_read[63]$_DFF_P_/CLK
   clock pin slew at fast: worst 43.0 ps at segment.moments.add_read[63]$_DFF_P_/CLK
   [INFO FLW-0775] Vt stage: 1 drivers to SLVT; 0 setup and 0 hold endpoints miss, 11 pins over the slew limit

clk skew at SS rose from 43.7 to 66.8 ps, the clock pin slew at TT and FF
stayed over release 1.0's, the stream input registers moved 17 to 30 ps
from the mean arrival, and a placement buffer's 68-load net (place4737,
BUFx10) left 11 pins over the 320 ps slew limit that the Vt stage could not
mend. The build was stopped in the ECO and the sizing taken out again
(commit 01387e7). The flow of main is 14b's.

Worst paths
-----------

``scripts/worst_paths.tcl`` on 14b's recovered database, func mode. The
clock arrivals are the launch and capture pins' as each check uses them
(late launch and early capture for setup, the reverse for hold), with the
derates::

   func slow setup: start, end, slack, launch and capture clock arrival (ps), start and end (um)
     front.labeler.top_label[0]$_DFFE_PP_/QN -> front.labeler.root_top[1]$_DFFE_PP_/D  9.3  438.4 / 357.6  (79, 35) -> (74, 37)
     front.labeler.top_label[0]$_DFFE_PP_/QN -> front.labeler.root_top[0]$_DFFE_PP_/D  11.1  438.4 / 357.6  (79, 35) -> (75, 38)
     segment.solver.entry[92]$_DFFE_PP_/QN -> segment.g_quarter[1].macro.macro/wdata_in[38]  18.0  466.4 / 394.8  (113, 65) -> (123, 88)
     front.lr_check.right_column[7]$_DFFE_PP_/QN -> front.lr_check.read_addr[7]$_DFFE_PP_/D  18.4  440.4 / 362.0  (31, 17) -> (26, 34)
     segment.moments.add_from_history$_DFF_P_/QN -> segment.moments.wr_data[244]$_DFF_P_/D  18.8  440.4 / 364.6  (98, 61) -> (133, 57)

   func fast hold: start, end, slack, launch and capture clock arrival (ps), start and end (um)
     ctrl.filled[13]$_SDFFE_PP0P_/QN -> regs.s_axil_rdata[13]$_SDFFCE_PN0P_/D  10.2  221.7 / 265.5  (158, 5) -> (180, 3)
     plane_eval.s6_ax1[13]$_DFFE_PP_/QN -> segment.solver.label_word[52]$_DFF_P_/SI  10.7  203.7 / 270.8  (55, 85) -> (112, 84)
     plane_eval.s6_ax1[12]$_DFFE_PP_/QN -> segment.solver.label_word[25]$_DFF_P_/SI  11.1  205.8 / 271.7  (55, 82) -> (99, 72)
     ctrl.stripes[12]$_SDFFE_PP0P_/QN -> regs.s_axil_rdata[12]$_SDFFCE_PN0P_/D  13.2  213.3 / 263.6  (103, 6) -> (169, 4)
     front.lr_check.read_addr[6]$_DFFE_PP_/QN -> front.row_b.macro/addr_in[6]  15.4  207.2 / 229.3  (26, 30) -> (11, 40)

The worst setup path is the labeler's one-cycle loop, from top_label to
root_top, two registers 5 um apart west of the centre, in the south half. The
capture clock reaches root_top 81 ps before the launch clock reaches
top_label at SS, late against early. Both sit on the pass-one branch but
on different leaves (clknet_leaf_127_clk_pass1 and 128). Next to try: put the loop's registers on one leaf
net, or move root_top's leaf to a later tap of its branch, which would give
the loop most of that skew. The hold list holds two long scan hops where a
branch sweep ends (plane_eval to the solver, 58 and 54 um), and the
AXI4-Lite read data from ctrl.

Clock tree check corrected
--------------------------

The clock tree check's rule is that register, latch and macro clock pins
are judged and tree pins are reported beside them. It took a cell for a
tree cell by the prefixes BUF, INV and ICG, so the tree builder's five
CKINVDCx14 dummy loads counted as clock pins (and the dummy-load count was
214 of 219). With CKINV added, the check read on the same databases::

   rebuilt release 1.0, ahead of the Vt stage
   clock pin slew at slow: worst 52.8 ps at segment.solver.label_word[50]$_DFF_P_/CLK
   clock pin slew at typical: worst 40.7 ps at segment.solver.label_word[50]$_DFF_P_/CLK
   clock pin slew at fast: worst 37.5 ps at axil_reset_sync.stage1_n$_DFF_P_/CLK
   run 14b, recovered
   clock pin slew at slow: worst 46.4 ps at segment.solver.label_word[50]$_DFF_P_/CLK
   clock pin slew at typical: worst 35.6 ps at axil_reset_sync.stage1_n$_DFF_P_/CLK
   clock pin slew at fast: worst 33.9 ps at axil_reset_sync.stage1_n$_DFF_P_/CLK

The typical figures equal sign-off's own (40.7 ps in release 1.0, 35.6 ps
in 14b). The worst tree pin is the solve gate's clock input, 92.3 and
98.2 ps at SS. Release 1.0's recovered database was not measured again,
since its rebuild was stopped in the ECO.

14d: Vt stage at 15 ps
----------------------

The Vt stage swaps a cell back to RVT while the paths through it keep 20 ps
of setup. 14b's worst path held +9.3 ps before the stage, and sign-off read
setup within 0.1 ps of the flow (9.278 against 9.3 ps). The stage was run
again on 14b's routed database with 15 ps (commit 90a37ae)::

   [INFO FLW-0772] Vt recovery: 6373 LVT and SLVT cells, 4378 moved to RVT, 1558 kept
   [INFO FLW-0775] Vt stage: 1 drivers to SLVT; 0 setup and 0 hold endpoints miss, 0 pins over the slew limit

   corner       cells (uW)
   slow              214.2
   typical            28.2
   fast               19.1
   timing func slow: setup WNS 9.3 ps TNS 0.0 ps (0 endpoints), hold WNS 41.4 ps TNS 0.0 ps (0 endpoints)

against 221.1, 29.3 and 19.8 uW with 20 ps. That is below release 1.0's
221.0 and 28.8 uW. Only the stage's own database was timed and measured;
``make signoff SIGNOFF_ARGS=--record`` on 14b's build with the new stage was
started and had not finished when this record was written. It did not
finish; run 15a repeated it on a clean clone (runs/15_release.rst).

Not done
--------

- The full sign-off of the 15 ps Vt stage (14d) and a record run for it:
  runs/signoff.csv holds 14b's figures. Both were done in run 15.
- The macro clock tap and scan order were judged on one placement only.
- Release 1.1's views, integration notes and read-back were not made here
  (run 15 made them).

