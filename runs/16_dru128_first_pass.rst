Run 16: dru128, first full pass
===============================

Run 16 takes the derivative dru128 (the frozen RTL at SEG_DEPTH = 128 inside
the top ``dru128``) through the flow of release 1.1 for the first time, at
NUM_CORES = 8 on the 15-core machine:

- 16a ran synthesis to global routing on the plan's estimated outline of
  220.32 × 110.16 um, to size the outline (commit 0535459).
- 16b ran the derived outline of 216.00 × 110.16 um from the floorplan to
  GDS, the Vt stage and the ECO, then sign-off and the own checks
  (commit e1fbfb6 for the flow to GDS, 2abac1b for the ECO stage).

dru's own build is unchanged by the work for dru128. Its floorplan database
and, in the CI run on a clean clone of e1fbfb6, its global placement
database are byte-identical to release 1.1's.

Size
----

Flat synthesis, as the flow runs it:

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Flops
     - Cell area (um²)
     - Macro area (um²)
   * - dru (release 1.1)
     - 49,128
     - 7,404
     - 6,546.9
     - 3,932.5
   * - dru128
     - 54,201
     - 7,858
     - 7,150.1
     - 3,932.5

By unit, from a hierarchical synthesis of each block (``make unit-sizes``),
which keeps the module boundaries and so comes out larger than the flat
netlist (52,811 and 58,067 cells without macros):

.. list-table::
   :header-rows: 1

   * - Unit
     - dru cells
     - dru flops
     - dru um²
     - dru128 cells
     - dru128 flops
     - dru128 um²
   * - equivalence table and labeler
     - 5,152
     - 457
     - 590.1
     - 10,178
     - 905
     - 1,186.1
   * - moments and segment-table read-add-write
     - 7,018
     - 1,386
     - 980.7
     - 7,018
     - 1,386
     - 980.7
   * - solver
     - 22,964
     - 2,677
     - 3,159.4
     - 23,196
     - 2,677
     - 3,179.0
   * - pass-two evaluator
     - 6,087
     - 767
     - 763.6
     - 6,087
     - 767
     - 763.6
   * - consistency check and right-row pack
     - 2,733
     - 405
     - 337.8
     - 2,732
     - 405
     - 337.9
   * - previous-row port
     - 2,878
     - 474
     - 363.9
     - 2,878
     - 474
     - 363.9
   * - stream skids and result FIFO
     - 3,822
     - 913
     - 572.7
     - 3,822
     - 913
     - 572.7
   * - AXI4-Lite, control, status
     - 2,157
     - 333
     - 270.1
     - 2,156
     - 333
     - 267.9

The equivalence table and its lookups double, and they are 96% of the growth.
The solver grows by 232 cells in its wider label counters. Every other unit
is the same.

The plan put dru128 at about 55,600 synthesized and 57,000 placed cells,
scaled from the growth of the first synthesis at 128 (run 01, before the
RTL freeze). The frozen RTL at 128 synthesizes to 54,201 cells, and on 16b's
recovered database dru128 places 55,057 standard cells (taps, fill and decap
excluded), 856 more (1.6%), against 1,297 more (2.6%) for dru. Its planned
size is therefore about 55,100 placed cells, not 57,000.

Outline
-------

16a placed and routed globally on the plan's outline (die 220.32 × 110.16
um, core 216.00 × 105.84 um). After global routing, with scan, the clock
tree and the hold buffers of the tree and global-route stages in, there was
no overflow (M2 31%, M3 29%), and the cells, taps and macros took::

   cells 54935 8046.7 taps 101.0 macros 3932.5 total 12080.2    (um2)
   core at 54%: 22370.7

By dru's rule the core is the smallest rectangle of about 2:1 at 54% whose
sides are multiples of 1.08 um, inside dru's 2.16 um margin. Of the
candidates within 0.3% of 22,371 um² we took the one at exactly 2:1:

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Core area (um²)
     - Utilization at 16a's area
     - Die (um)
   * - 211.68 × 105.84
     - 22,404
     - 53.9%
     - 216.00 × 110.16 (23,795 um²)

16b ran from the floorplan on that outline. The macro columns keep dru's
distance of the previous-row column from the west core edge and of the
segment-table columns from the east edge (shares 0.15755, 0.40918 and
0.56674 of the core width), so the 3.24 um of extra width lies between the
previous row and the segment table, where the labeler and its table are
placed. The south pins keep dru's offsets (floorplan check: 211 pins from
6.012 to 202.860 um). 16b's global route had no overflow either (M2 32%, M3
30%), and sign-off reads 54.0% utilization on the recovered database. The
outline is frozen, and signoff/dru128.toml holds it with a die-area goal of
23,795 um².

Labeler loop
------------

``make labeler-loop`` at SS, func mode, with scan flops, clock gates, 5% OCV
and 30 ps of setup uncertainty. The skew cost is the loop's slack with ideal
clocks less its slack with propagated clocks on the same database. The loop's
launch is top_label (seven flops) and its worst capture root_top (seven
flops), with the 769 table entries and 15 merge registers around them on 61
leaves of the pass-one branch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loop slack (ps)
     - Ideal clocks (ps)
     - Skew cost (ps)
     - top_label late / root_top early (ps)
   * - 16a, placed (ideal clocks)
     - +68.8
     - +68.8
     - 0
     - -
   * - 16a, after the tree
     - +55.4
     - +68.1
     - 12.7
     - 540.7 / 469.1
   * - 16b, placed (ideal clocks)
     - +66.4
     - +66.4
     - 0
     - -
   * - 16b, after the tree
     - +44.3
     - +63.0
     - 18.7
     - 557.0 / 476.3
   * - 16b, routed, before the Vt stage
     - +15.2
     - +33.8
     - 18.6
     - 458.0 / 387.5
   * - 16b, recovered (Vt stage and ECO)
     - +20.5
     - +38.9
     - 18.4
     - 457.7 / 387.1

The worst loop path runs from top_label[1] on leaf clknet_leaf_22 (BUFx8 at
(70, 50) um) to root_top[4] on leaf clknet_leaf_152 (at (74, 35) um). The
late-against-early difference is about 70 to 80 ps as at 64 entries, but the
check credits back most of it as common path pessimism, so the tree costs
the loop 18 to 19 ps. Placed slack (+66.4 ps) exceeds the tree's cost plus
15 ps (33.7 ps), and the loop keeps +44.3 ps after the tree and +20.5 ps on
the recovered database, above the +15 ps bar, so no RTL change is called
for. The skew and Vt steps were not needed at this pass. The loop gained
5 ps in the ECO, whose slew buffers split the 95 loads of one top_label[1]
branch (below).

Routing and the ECO stage
-------------------------

Detailed routing of 16b ended with 0 violations in 31 minutes at a peak of
20.8 GB. The Vt stage moved 4,788 of 6,732 LVT and SLVT cells to RVT::

   [INFO FLW-0771] Vt stage: 0 setup and 0 hold endpoints miss, 43 pins over the slew limit
   [INFO FLW-0772] Vt recovery: 6732 LVT and SLVT cells, 4788 moved to RVT, 1596 kept
   [INFO FLW-0775] Vt stage: 1 drivers to SLVT; 0 setup and 0 hold endpoints miss, 42 pins over the slew limit

A sign-off run on the routed database ahead of the Vt stage (``-D
variant=base``) passed 27 checks and failed only the record (no dru128 row
yet) and the electrical check::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 36 pins over; worst _79290_/B 0.3503 ns (at most 0.32)
         fail slew/func/FF: 43 pins over; worst _79290_/B 0.3672 ns (at most 0.32)

Every pin over the limit is a load of net6478, a BUFx10 branch of
top_label[1] that drives 95 gates of the table lookup. The flow's repair
judged it on estimated wires, and the routed wire takes it over. The ECO
stage now splits the loads of such a net among SLVT BUFx6f buffers placed
among them, at most 24 a buffer, before it adds hold buffers::

   [INFO FLW-0787] slew ECO: 1 nets over the slew limit
   [INFO FLW-0788] slew ECO: net6478, 95 loads split among 4 buffers
   [INFO FLW-0782] hold ECO: 1 buffers at core.segment.g_quarter[1].macro.macro/wdata_in[54], hold slack 17.3 ps, setup slack 133.4 ps
   [INFO FLW-0782] hold ECO: 1 buffers at core.front.row_a.macro/addr_in[1], hold slack 17.6 ps, setup slack 450.2 ps
   [INFO FLW-0782] hold ECO: 1 buffers at core.front.row_a.macro/addr_in[5], hold slack 17.9 ps, setup slack 369.3 ps

The ECO's detailed route failed twice before it passed. Rerouting only the
touched nets stopped in the second iteration with::

   [ERROR DRT-1231] Pin core.segment.solver.label_word\[194\]$_DFF_P_/SI does not have access point

and so did rerouting the nets of all 1,546 cells within 5 um of a new
buffer. That flop lies at (124, 36) um, below segment-table quarter 3, far
from every new buffer, and its net was not touched. The stage now removes
every signal and clock wire once it has inserted anything and routes the
block again from the updated guides, which ended with 0 violations in about
30 minutes. dru, where the stage inserts nothing, is not affected. The full
reroute moved the worst setup path from the labeler loop (+15.2 ps before
the Vt stage) to a segment-table write-data pin (+1.8 ps). That pin was not
among the five worst endpoints before the Vt stage, the fifth of which kept
+17.0 ps. Whether the Vt stage or the new wires took the difference was not
measured.

Sign-off
--------

``make signoff-block BLOCK=dru128 SIGNOFF_ARGS=--record`` on 16b's recovered
database::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_unfilled_pixels=67 bench_stripe_cycles=86794 synth_cells=54201 die_area_um2=23795 core_area_um2=22404 cell_area_um2=8063.4 wire_length_um=2.8173e+05 power_mw=44.534 period_ns=1 setup_slack_ns=0.001755 hold_slack_ns=0.010912 ...
   SIGNOFF PASS dru128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written by this run, so it was not compared. The next
sign-off of dru128 compares against it. Two mutants survive on dru128's
configuration, inside the bar (29 of 30 and 19 of 20 caught): 16, the test
enable of quarter 3's write clock gate inverted, which leaves that clock
running while the macro's own write enable still gates the write, and 94,
the reset of ctrl.solve_start stuck at 0, which only a reset shorter than the
specified 16 cycles landing as pass one ends could show. No test at the pins
reaches either, so both are listed, not answered.

The own checks of ``make signoff-block`` all passed, ending ``make signoff
(dru128): sign-off and own checks passed or open`` with nothing open:
floorplan 41 of 41 (utilization 54.0%, south pin offsets), scan chains (8
chains of 982 and 983 flops, 2 lockup latches), Vt mix (SLVT 3.1%, RVT
96.5%), the clock tree at SS, TT and FF, timing and the 10 ps hold margin in
both modes at SS and FF (func at SS: setup +1.8 ps, hold +38.5 ps; no
endpoint other than a port below 10 ps), the four-state reset simulation on
RTL and netlist, and the scan shift simulation through all eight chains. The
clock-gate check passed on dru128 in the CI run, ``make views`` gave VIEW
READBACK PASS once the dru128 integration notes held this layout's
arrivals (every abstract port group within 2.3 ps of the block), and ``make
hold-buffers`` and ``make hold-causes`` ran on the recovered database.

Figures beside release 1.1
--------------------------

Recovered databases, func mode unless noted. Run 15b is release 1.1 of dru.
Power, leakage, IR drop and the slack of paths through the macros rest on
the SRAMs' typical-only Liberty and the stated macro power, and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - dru128, run 16b
     - dru, run 15b
   * - Setup at SS, func / shift
     - +1.8 / +242.3 ps
     - +9.3 / +238.9 ps
   * - Setup at TT / FF, func
     - +202.0 / +270.3 ps
     - -
   * - Hold at FF / SS (both modes)
     - +10.9 / +38.5 ps
     - +10.2 / +41.4 ps
   * - Port skew (sign-off)
     - 13.9 ps
     - 17.7 ps
   * - Port registers from the mean, clk, SS
     - -11.2 to +11.5 ps (inputs), -9.7 to +8.5 ps (outputs)
     - -5.1 to +11.3 ps
   * - Synthesized / placed cells
     - 54,201 / 55,057
     - 49,128 / 50,425
   * - Hold buffers (scan, functional, macro)
     - 1,899 (518, 453, 928), HB4xp67 1,886
     - 1,830 (621, 411, 798), HB4xp67 1,818
   * - Cells added for hold or skew, by any name
     - 1,972 (73 tree cells beyond release 1.0's 605 and 219 dummy loads)
     - 1,830
   * - clk skew / mean insertion, SS / TT / FF
     - 63.8 / 424, 38.1 / 307, 30.4 / 241 ps
     - 43.7 / 411 (SS); 298 (TT); 234 (FF) ps
   * - axil_clk skew / mean insertion, SS
     - 65.8 / 451 ps
     - 64.0 / 431 ps
   * - Clock pin slew, SS / TT / FF
     - 62.1 / 50.3 / 44.8 ps
     - 46.4 / 35.6 / 33.9 ps
   * - SLVT / LVT / RVT
     - 3.1% / 0.4% / 96.5%
     - 3.6% / 0.4% / 96.0%
   * - Static IR drop, VDD / VSS
     - 1.83% / 1.81%
     - 1.67% / 1.52%
   * - Power on the workload
     - 44.53 mW (macros 35.93)
     - 43.58 mW (macros 35.68)
   * - Cell leakage, SS / TT / FF
     - 208.5 / 26.7 / 18.3 uW
     - 214.2 / 28.2 uW
   * - Die, utilization
     - 216.00 × 110.16 um (23,795 um²), 54.0%
     - 212.76 × 108.00 um (22,978 um²), 53.1%
   * - Wire length, vias
     - 281,727 um, 571,331
     - 254,695 um
   * - Stripe period
     - 86,794 cycles
     - 84,426 cycles
   * - Unlabeled / unfilled pixels on dru128's workload stripe
     - 3,959 / 67 (at 64 entries, from the model: 19,282 / 67)
     - -

The clock pin slew is worse than release 1.1's at every corner. Its worst
pin is the previous-row macro's clock pin, whose gate the macro clock hook
moves to an earlier tap. The tree pins read 92.5 ps at SS on the solve gate's
clock input. The routed database before the Vt stage and the ECO reads the
same at SS (62.1 ps at that pin, clk skew 64.0 ps), so the ECO's full
reroute, which also rerouted the clock nets, did not raise it. Why that pin
is slower than on dru was not traced.

Worst paths
-----------

``scripts/worst_paths.tcl`` on the recovered database, func mode, one path
an endpoint, launch and capture clock arrivals with the derates, places in um
from the south-west corner::

   func slow setup: start, end, slack, launch and capture clock arrival (ps), start and end (um)
     core.segment.solver.divider_c.done$_SDFF_PP0_/QN -> core.segment.g_quarter[0].macro.macro/wdata_in[31]  1.8  456.5 / 419.7  (152, 77) -> (93, 90)
     m_axis_result_tready -> core.result_fifo.out_entry[6]$_DFFE_PP_/D  8.5  862.8 / 384.4  (105, 0) -> (113, 8)
     m_axis_result_tready -> core.result_fifo.out_entry[4]$_DFFE_PP_/D  8.9  862.8 / 383.3  (105, 0) -> (113, 8)
     m_axis_result_tready -> core.result_fifo.out_entry[0]$_DFFE_PP_/D  9.1  862.8 / 382.9  (105, 0) -> (116, 11)
     core.segment.solver.probe_label[1]$_SDFFE_PP0P_/QN -> core.segment.solver.look_is_root$_DFFE_PP_/D  10.9  470.3 / 389.9  (100, 45) -> (103, 65)

   func fast hold: start, end, slack, launch and capture clock arrival (ps), start and end (um)
     core.segment.solver.label_word[117]$_DFF_P_/QN -> core.segment.g_quarter[1].macro.macro/wdata_in[53]  10.9  229.4 / 273.8  (134, 94) -> (126, 90)
     core.front.right_writer.write_addr[6]$_DFFE_PP_/QN -> core.front.row_a.macro/addr_in[6]  11.6  219.3 / 242.7  (28, 58) -> (11, 86)
     core.front.right_writer.write_addr[2]$_DFFE_PP_/QN -> core.front.row_a.macro/addr_in[2]  13.7  220.6 / 242.7  (25, 57) -> (11, 86)
     core.front.right_writer.write_addr[0]$_DFFE_PP_/QN -> core.front.row_a.macro/addr_in[0]  14.1  218.8 / 242.7  (24, 58) -> (11, 86)
     core.front.right_writer.cfg_next[40]$_DFFE_PP_/QN -> core.ctrl.rows[4]$_DFFE_PP_/D  14.3  220.5 / 263.5  (46, 7) -> (46, 6)

The worst setup path runs from the divider's done flag through the solver's
label word into quarter 0's write data, behind three hold buffers (below).
Three of the next four are the result stream's TREADY input into the output
register of the FIFO, at +8.5 to +9.1 ps, with no hold buffer on the path.
The five worst hold paths at FF are macro inputs and one configuration hop,
all above the ECO's 10 ps.

Items carried from release 1.1
------------------------------

``scripts/hold_trace.tcl`` at SS and FF on the recovered database. The hold
buffers are taken from each target's worst setup path at SS, and each one's
hold slack is the worst hold path through it, with scan_en free as in the
flow's repair.

.. list-table::
   :header-rows: 1

   * - Target
     - Setup at SS
     - Hold buffers on the path (delay at SS)
     - Endpoints they serve, worst hold at FF through the buffer
   * - quarter 0 write data (wdata_in[31])
     - +1.8 ps
     - hold7690 HB4xp67 (157.2), hold7187 BUFx2 (159.0), hold7042 HB4xp67 (164.6)
     - hold7690: 231 endpoints, worst solver.label_word[10] SI at 83.7 ps; hold7187: 230, worst quarter 1 wmask_in[11] at 107.8 ps; hold7042: wdata_in[31] alone at 91.4 ps
   * - quarter 1 write data (wdata_in[5])
     - +14.8 ps
     - hold7690, hold7187, hold7323 HB4xp67 (109.3), hold7324 HB4xp67 (180.0)
     - hold7323 and hold7324 serve wdata_in[5] alone, 110.2 and 32.6 ps
   * - quarters 2 and 3 write data
     - +17.2, +16.7 ps
     - none
     - -
   * - write-gate enables, quarters 0 to 3
     - +162.7, +166.3, +180.0, +192.2 ps
     - hold7690 and hold7187 on each
     - as above
   * - m_axis_result_tready
     - +8.5 ps
     - none
     - -

- The segment-table write-data pins keep 1.8 to 17.2 ps of setup at SS
  (release 1.1: 15.5 to 18.5 ps). Hold buffers sit on the paths of quarters
  0 and 1 only. hold7690 and hold7187 lie on a net of the solver's label
  word that fans out to 230 endpoints. The endpoints they serve keep 84 and
  108 ps of hold at FF through them, and wdata_in[31]'s own HB4xp67 leaves
  it 91 ps, so at this layout these three buffers cost the worst path about
  480 ps at SS for hold that no endpoint needs. They were inserted at the
  clock tree stage against estimated wires.
- The write-gate enables keep 162.7 to 192.2 ps of setup at SS on dru128
  (release 1.1's quarter 3 had 35.5 ps). On release 1.1's database the same
  trace shows that the enable's three buffers serve other endpoints, not
  the enable: two BUFx2 serve quarter 3's wmask_in[61] and [62] at 35.1 ps
  of hold at FF, and the HB4xp67 the wen_in pins of quarters 0, 1 and 3 at
  62.7 ps, while the enable itself keeps about 170 ps of hold at FF.
- The result stream's TREADY input keeps 8.5 ps of setup at SS with no hold
  buffer on its path (release 1.1: 17.0 ps behind an HB4xp67 that served
  result_fifo.word_sent at 34.7 ps of hold at FF).

Stage times
-----------

16b at NUM_CORES = 8 on the 15-core machine, partly beside the CI run of
this work, from the flow's log table (elapsed seconds, peak MB)::

   3_3_place_gp                     452           1550
   4_1_cts                          362           1943
   5_1_grt                          510           2338
   5_2_route                       1870          20786
   6_report                         204           2685
   Total                           3770          20786

The flow to GDS took 63 minutes, the Vt stage 11, and the ECO with its full
reroute and the final report 37. Before that, two ECO attempts that
rerouted part of the block stopped on DRT-1231 (the first after 21 minutes),
and one was stopped by hand to add the slew split. Sign-off took 21 minutes
and the own checks 32 minutes, at a peak of 9.1 GB.
16a took 33 minutes from synthesis to global routing.

Next steps
----------

- Setup at SS (+1.8 ps, quarter 0 write data): take off the hold buffers on
  the solver's label word net (hold7690, hold7187) and wdata_in[31]'s own
  HB4xp67, whose endpoints keep 84 to 108 ps of hold at FF through them, by
  an ECO that removes a hold buffer where its endpoints keep the ECO's
  margin without it, and run the Vt stage after the ECO so that it times the
  final wires.
- TREADY (+8.5 ps): register m_axis_result_tready's fanout nearer its pin,
  or pull the FIFO's output register toward the south edge.
- Clock pin slew (62.1 ps at SS on the previous-row macro's clock pin):
  trace the gate's output net and the tap it hangs on, and size the gate or
  its tap's driver.
- Slew on routed wires: give the flow's repair a slew margin, so that a net
  like top_label[1]'s branch is split before routing and the ECO's full
  reroute is not needed.
- The ECO's detailed route: find why an untouched pin loses its access point
  (DRT-1231) when only the touched nets are rerouted, since the full reroute
  costs about 30 minutes.

Not run
-------

Equivalence of dru's netlist was not needed, since no RTL changed. dru was
not signed off again: its build inputs changed only where its floorplan
and global placement databases stay byte-identical to release 1.1's, and the
ECO stage inserts nothing on it. The clock tree figures of the routed
database before the ECO were measured at SS only.
