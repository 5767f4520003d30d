Run 15: release 1.1
===================

Run 15 signs off the recovery flow of run 14 with the Vt stage at 15 ps of
setup (commit 90a37ae) and releases it as 1.1, in two builds:

- 15a is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
  15fd19e beside the lock folder, at NUM_CORES = 8. Its build reused run
  14b's databases up to the routed one, whose inputs are the same (only
  comments and log lines of the macro clock hook changed since), so it ran
  the Vt stage, the hold ECO, the final report, sign-off and the own checks.
  It renewed runs/signoff.csv.
- 15b is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
  ae83c0b, which holds 15a's record and the integration notes' new clock
  arrivals, with build/ empty, at NUM_CORES = 8 on the 15-core machine,
  followed by ``make views``, ``make hold-buffers``, ``make hold-causes`` and
  ``make picture``.

15a ended with ``make signoff: all checks passed`` after 79 minutes (Vt
stage, ECO and final report 20, sign-off 22, own checks 39). Its sign-off
compared the lock and wrote the record::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run 14b's record only the power moved (43.5865 to 43.584 mW). A
first ``make views`` on 15a's database failed the read-back, as it should,
because the integration notes still gave release 1.0's reference arrivals::

   slow clk: integration notes give 369 and 444 ps, the layout 373.5 and 448.8 ps
   VIEW READBACK FAIL: 18 rows

With the notes set to this layout's arrivals (commit ae83c0b) the read-back
passed on 15a and then on 15b.

15b ran the flow, the Vt stage and the ECO, sign-off at the release bars and
the own checks::

   [INFO FLW-0772] Vt recovery: 6373 LVT and SLVT cells, 4378 moved to RVT, 1558 kept
   [INFO FLW-0775] Vt stage: 1 drivers to SLVT; 0 setup and 0 hold endpoints miss, 0 pins over the slew limit
   [INFO FLW-0781] hold ECO: 0 endpoints below 10.0 ps of hold slack, 0 miss setup
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=84426 synth_cells=49128 die_area_um2=22978 core_area_um2=21611 cell_area_um2=7442.9 wire_length_um=2.547e+05 power_mw=43.584 period_ns=1 setup_slack_ns=0.009278 hold_slack_ns=0.010184 ...
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: all checks passed

The own checks passed: floorplan 40 of 40, scan chains (8 chains of 925 and
926 flops, one lockup latch), Vt mix, clock tree at SS, TT and FF, timing
and hold margin in both modes at SS and FF (no endpoint other than a port
below 10 ps), the four-state reset simulation on RTL and netlist, and the
scan shift simulation. ``make views`` gave VIEW READBACK PASS, with every
port group through the LEF and Liberty within 1.9 ps of the block's own
slack (the table is in the integration notes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Run 15a
     - Run 15b (release 1.1)
   * - Setup slack, func, SS / FF
     - +19.9 / +269.1 ps
     - +9.3 / +259.0 ps
     - as 15a
   * - Hold slack, func, FF / SS
     - +10.4 / +18.2 ps
     - +10.2 / +41.4 ps
     - as 15a
   * - Setup slack at SS / hold slack at FF, shift
     - +238.9 / not reported
     - +238.9 / +10.2 ps
     - as 15a
   * - Endpoints other than ports below 10 ps of hold (func and shift, SS and FF)
     - not checked
     - 0
     - as 15a
   * - Hold buffers, all / HB4xp67
     - 5,637 / 0
     - 1,830 / 1,818
     - as 15a
   * - Placed standard cells
     - 54,234
     - 50,425
     - as 15a
   * - Clock skew and mean insertion at SS, clk / axil_clk
     - 58.5 / 65.4 ps, 406 / 433 ps
     - 43.7 / 64.0 ps, 411 / 431 ps
     - as 15a
   * - Clock pin slew, SS / TT / FF (corrected clock tree check)
     - 52.8 / 40.7 / 37.5 ps (rebuilt)
     - 46.4 / 35.6 / 33.9 ps
     - as 15a
   * - SLVT / LVT / RVT
     - 3.4 / 0.4 / 96.2%
     - 3.6 / 0.4 / 96.0%
     - as 15a
   * - Standard-cell leakage, SS / TT / FF
     - 221.0 / 28.8 / 19.5 uW
     - 214.2 / 28.2 / 19.1 uW
     - as 15a
   * - Power on the workload, all / macros (estimate) / cells
     - 43.68 / 35.68 / 8.00 mW
     - 43.58 / 35.68 / 7.91 mW
     - as 15a
   * - Static IR drop, VDD / VSS
     - 1.67 / 1.52%
     - 1.67 / 1.52%
     - as 15a
   * - Port skew at SS, clk / axil_clk (sign-off)
     - 21 ps
     - 17.7 / 7.3 ps
     - as 15a
   * - Wire length
     - 247,811 um
     - 254,695 um
     - as 15a
   * - Stripe period
     - 84,426 cycles
     - 84,426 cycles
     - as 15a

Hold buffers
------------

``make hold-buffers`` on 15b's recovered database, which charges each hold
buffer to the worst hold path through it and that path's endpoint::

   insertion stage           buffers
   clock tree                   1599
   global route                  231

   endpoint       mode          buffers   hops  per hop   delay ps   slack ps before ps   skew ps   hold ps    hop um   path um
   flop SI        scan              621    618     1.00       45.1       62.3      16.2      40.7       6.8       1.6       2.1
   flop D         functional        411    346     1.27       41.1       62.3      16.6      38.9       3.6       4.1       5.4
   macro          functional        798    629     1.67       62.9       69.4      -4.3      38.4      50.0      23.3      26.8
   output port    functional          0      0     0.00        0.0        0.0       0.0       0.0       0.0       0.0       0.0
   other          functional          0      0     0.00        0.0        0.0       0.0       0.0       0.0       0.0       0.0

   clock tree cells            cells
   clkbuf_leaf                   452
   clkbuf                        117
   clkbuf_regs                     1
   axil_clk_balance               10
   delaybuf                       23
   axil_clk_pin_buffer             1
   clk_pin_buffer                  1
   dummy loads                   219
   clock tree: 605 buffers and 219 dummy loads, against 605 and 219 in release 1.0

   hold buffers: 1830 of 50425 placed standard cells (3.63%, taps, fill and decap excluded), 186.4 um2
   cells added for hold or skew: 1830 (hold buffers 1830, delay cells by other names 0, clock tree cells beyond release 1.0 0)
   scan hops with hold slack at or above zero without their buffers: 604 of 618
   path search: 322 s

The classes against release 1.0 (5,637 buffers): 621 on scan hops (2,761),
411 on functional register hops (666) and 798 on macro inputs (2,210). The
target of at most 2,500 cells added for hold or skew is met, with no delay
cell under another name and no clock tree cell beyond release 1.0's 605
buffers and 219 dummy loads. The placed cells fall from 54,234 to 50,425
(target at most 51,500). ``make hold-causes`` on the same database gives
the macro clock table of run 13 again: the moved single-port macros keep
174 to 348 ps of setup on their inputs at SS, and the segment table's write
clocks 15.5 to 18.5 ps (release 1.0: 31 to 41 ps). Those clocks did not
move. Their write data comes from the solver late in the cycle, and the HB
cells that hold its pins cost more setup at SS than release 1.0's BUFx2
buffers did. The enable of quarter 3's write clock gate keeps 35.5 ps at
SS (release 1.0: 331 ps). Its worst path, from the solver's
divider_c.done, passes two BUFx2 and one HB4xp67 hold buffer (124 ps at
SS). Which hold endpoints those buffers serve was not traced. Below 40 ps
the hold ECO adds no buffer on a pin, so a hold miss on these pins after a
later change would need the repair at the clock tree or global route, not
the ECO.

Worst paths
-----------

``scripts/worst_paths.tcl`` on the recovered database, func mode, one path
an endpoint. The clock arrivals are the launch and capture pins' as each
check uses them (late launch and early capture for setup, the reverse for
hold), with the derates. Places are in um from the die's south-west
corner::

   func slow setup: start, end, slack, launch and capture clock arrival (ps), start and end (um)
     front.labeler.top_label[0]$_DFFE_PP_/QN -> front.labeler.root_top[1]$_DFFE_PP_/D  9.3  438.4 / 357.6  (79, 35) -> (74, 37)
     front.labeler.top_label[0]$_DFFE_PP_/QN -> front.labeler.root_top[0]$_DFFE_PP_/D  11.1  438.4 / 357.6  (79, 35) -> (75, 38)
     segment.solver.divider_c.partial[8]$_DFFE_PP_/QN -> segment.solver.divider_c.partial[75]$_SDFFE_PP0P_/D  15.1  460.7 / 381.2  (162, 90) -> (185, 92)
     segment.solver.divider_a.partial[42]$_DFFE_PP_/QN -> segment.solver.divider_a.partial[2]$_DFFE_PP_/D  15.1  458.5 / 384.4  (187, 84) -> (156, 89)
     segment.solver.accumulator_sum[5]$_DFF_P_/QN -> segment.solver.low_negated[45]$_DFF_P_/D  15.3  461.4 / 383.9  (155, 65) -> (181, 64)

   func fast hold: start, end, slack, launch and capture clock arrival (ps), start and end (um)
     ctrl.filled[13]$_SDFFE_PP0P_/QN -> regs.s_axil_rdata[13]$_SDFFCE_PN0P_/D  10.2  221.7 / 265.5  (158, 5) -> (180, 3)
     plane_eval.s6_ax1[13]$_DFFE_PP_/QN -> segment.solver.label_word[52]$_DFF_P_/SI  10.7  203.7 / 270.8  (55, 85) -> (112, 84)
     plane_eval.s6_ax1[12]$_DFFE_PP_/QN -> segment.solver.label_word[25]$_DFF_P_/SI  11.1  205.8 / 271.7  (55, 82) -> (99, 72)
     ctrl.stripes[12]$_SDFFE_PP0P_/QN -> regs.s_axil_rdata[12]$_SDFFCE_PN0P_/D  13.2  213.3 / 263.6  (103, 6) -> (169, 4)
     front.lr_check.read_addr[6]$_DFFE_PP_/QN -> front.row_b.macro/addr_in[6]  15.4  207.2 / 229.3  (26, 30) -> (11, 40)

The two worst setup paths are the labeler's one-cycle loop, from top_label
to root_top, two registers 5 um apart west of the centre in the south half.
The next three lie in the solver at the east end, in its dividers and its
accumulator, and keep 15 ps, which is the setup that the Vt stage leaves on
a path that it moves to RVT. The worst hold paths are two AXI4-Lite read
data registers along the south edge, fed from clk-domain status counters in
ctrl (clk to axil_clk, the capture clock about 44 ps later at FF), two long
scan hops where a clock branch's sweep ends (plane_eval in the north-west to
the solver, 58 and 46 um), and a right-row read address into macro row_b at
the west end.

On the labeler loop, the capture clock reaches root_top 81 ps before the
launch clock reaches top_label, late against early. Both registers hang on
the pass-one branch but on different leaf nets (clknet_leaf_127_clk_pass1
and clknet_leaf_128_clk_pass1). Next to try on it: put the loop's
registers, top_label, root_top and the equivalence-table read that feeds
them, on one leaf net after the tree, or move root_top's leaf to a later tap
of its branch. Either gives the loop the skew that it now loses, without a
change of RTL. It was not tried in this release, since setup at SS is met
and the release keeps the flow of run 14.

Databases
---------

Every stage of 15b gave the same database as 15a's (the build of 14b) up to
the clock tree (4_cts f5816dc1). The global route and routed databases
differ (a7c4d8eb and 4c49b19c in 15b, ebda0cc4 and 44c2be76 in 15a), as
they did between runs 11 and 12. The recovered databases' DEF and netlist
are equal byte for byte, their SPEF differs only in the date line of its
header, and their GDS only in the dates of its library and structure
records (equal sha1 with those dates left out).

The global route databases of builds with the same inputs differed in run
12 (709e91de and 42908d58) and in run 14, while their DEF and guides were
byte for byte the same. They were compared object by object on three builds
from the same clock tree database (f5816dc1), those of run 14's attempts
and of 14b; 15b's were not compared this way. Layers with their resistance,
capacitance and adjustments, the GCell capacities and usage (704,970
entries), all 479,704 guides with their order and flags, the nets' flags,
rules and pins, the placement of 53,846 instances, properties, markers and
track grids were equal. The difference lies in the pin access bookkeeping
that global routing records: between two builds, 74 access points on BUFx4f
and BUFx6f pins hold the same content under exchanged ids, seven buffers
inserted by the repair at global route have two pin access classes
exchanged, and 14 pins point to a different id at the same place. Between
another two, two INVx1 access points list one pin once more among the pins
that use them. The detailed router reads the guides from the database
(``guideIn read ... 479704``) and computes pin access again for all
instances, with equal statistics in both builds, and the routed DEFs are
equal. The routed databases differ in the same kind of data (15,531 against
15,525 access points, the extra ones used by no pin). So the difference does
not reach the layout, the parasitics or sign-off. The 336 bytes by which
the two routed databases differ were not all accounted for.

Times
-----

15b ran at NUM_CORES = 8 on a 15-core machine with 47 GB. The own checks of
15a, the CI run and the views of 15b ran beside it for part of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement
     - 15
   * - Clock tree, balance, repair and chain order
     - 6
   * - Global route and repair
     - 11
   * - Detailed route (peak 19.7 GB)
     - 29
   * - Fill, final report and GDS
     - 4
   * - Vt stage, hold ECO (no buffer), report and GDS of the recovered copy
     - 15
   * - Sign-off at the release bars
     - 20
   * - Own checks
     - 32
   * - ``make signoff`` in all
     - 132
   * - ``make views`` with read-back, beside the own checks
     - 12
   * - ``make hold-buffers``, ``make hold-causes``
     - 10

A clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of 25e99d3
(release 1.0's flow) on another machine, whose core count is not known
here, took 5 h 51 min of wall time at 8 threads and repeated release 1.0
figure for figure. Run 12's record gives 150 minutes of flow, where the
README of release 1.0 said about 75 minutes of flow and 3 hours in all.
Run 12 had a hold ECO with 20 buffers to route (54 minutes) and a second
build beside it. The README now gives run 15b's times.

Not done
--------

- The clock insertion was not lowered, and the segment table's write clocks
  keep their hold buffers (798 on macro inputs), as in run 14.
- The labeler loop's skew (above) was not tried.
- Mutants 18, 20 and 24 survive the sign-off mutant run, as listed in the
  README. 20 is caught by ``make clock-gates``.
