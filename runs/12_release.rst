Run 12: release 1.0 from a clean checkout
=========================================

Run 12 is ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone
of commit a31dd83 at NUM_CORES = 8, with build/ empty, followed by ``make
views`` and ``make hold-buffers``. It differs from run 11 in the testbench
(``+test=fold``), the bank clock-gate check, the Liberty views and their
read-back. No input of the flow changed, apart from one comment in the hold
ECO script.

sign-off refused the two options together, after the flow had finished::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` went on with the own checks, which all passed, and failed
at the end on that error. The release bars were then run by hand on the same
build and database, with runs/signoff.csv of run 11 as the record::

   signoff run signoff/dru.toml -D variant=recovered --release --out build/signoff/dru -j 8

It took 43 minutes, beside the own checks and the first ``make views``, and
ended with::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_stripe_cycles=84426 synth_cells=49128 die_area_um2=22978 ...
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals were met: stripe period 84,426 cycles (at most 90,112) and die
area 22,978 um² (at most 22,979). The record check compared every main
figure with run 11's and passed. The own checks of ``make signoff`` ended
with every check passing (floorplan 40 of 40, scan chains, Vt mix, clock
tree at SS, TT and FF, timing of both modes at SS and FF, the four-state
reset simulation on RTL and netlist, and the scan shift simulation)::

   make signoff: failed: signoff

Flow
----

A second build of the same flow inputs ran beside this one. Every stage gave
the same database in both (equal sha1 sums), except global routing, whose
database differed (709e91de against 42908d58). The detailed router then
reported the same violation counts in both, and the routed databases were
equal again (db45aa8c). The Vt stage and the ECO printed the same lines as
in run 11::

   [INFO FLW-0771] Vt stage: 0 setup and 1 hold endpoints miss, 11 pins over the slew limit
   [INFO FLW-0772] Vt recovery: 6354 LVT and SLVT cells, 4282 moved to RVT, 1290 kept
   [INFO FLW-0775] Vt stage: 1 drivers to SLVT; 0 setup and 1 hold endpoints miss, 0 pins over the slew limit
   [INFO FLW-0781] hold ECO: 20 endpoints below 10.0 ps of hold slack, 0 miss setup
   [INFO FLW-0784] hold ECO: 20 buffers inserted and routed (hold_eco_012358, ...)

Every figure below equals run 11's. The machine also ran a second build,
the CI run and the read-back beside this run for part of the time, so the
stage times are longer than run 11's and say little.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement
     - 28
   * - Clock tree, balance and repair
     - 14
   * - Global route and repair
     - 28
   * - Detailed route
     - 72
   * - Final report and GDS
     - 8
   * - Vt stage
     - 24
   * - Hold ECO (20 buffers)
     - 54
   * - Final report and GDS of the recovered copy
     - 7
   * - Own checks
     - 50
   * - Sign-off at the release bars (by hand)
     - 43

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup slack, func, SS / FF
     - +19.9 / +269.1 ps
     - +19.9 / +269.1 ps
   * - Hold slack, func, SS / FF
     - +18.2 / +10.4 ps
     - +18.2 / +10.4 ps
   * - Setup and hold slack, shift, SS
     - +238.9 / +31.8 ps
     - +238.9 / +31.8 ps
   * - SLVT / LVT / RVT share
     - 3.4 / 0.4 / 96.2%
     - 3.4 / 0.4 / 96.2%
   * - Placed standard cells
     - 54,234
     - 54,234
   * - Clock skew and mean insertion at SS, clk / axil_clk
     - 58.5 / 65.4 ps, 406 / 433 ps
     - 58.5 / 65.4 ps, 406 / 433 ps
   * - Standard-cell leakage, SS / TT / FF
     - 221.0 / 28.8 / 19.5 uW
     - 221.0 / 28.8 / 19.5 uW
   * - Scan chains
     - 8 of 925 and 926 flops, 1 lockup latch
     - 8 of 925 and 926 flops, 1 lockup latch

Sign-off's own figures also equal run 11's: port skew 21 ps, clock slew at
the register pins 40.7 ps at typical, static IR drop 1.67% on VDD and 1.52%
on VSS, 43.7 mW on the workload of which 35.7 mW in the macros (estimates,
resting on the SRAMs' typical-only Liberty), 0 router violations.

Hold buffers
------------

``make hold-buffers`` charges each hold buffer of the recovered database to
the worst hold path through it (at SS or FF) and that path's endpoint::

   insertion stage           buffers
   clock tree                   5181
   global route                  436
   hold ECO                       20

   endpoint       mode          buffers   hops  per hop   before ps   skew ps   hold ps
   flop SI        scan             2761   1852     1.49        12.4      40.2       8.3
   flop D         functional        666    254     3.01       -11.4      41.2       5.2
   macro          functional       2210    614     4.02       -38.4      54.4      50.0

   launch -> capture, mode                   buffers
   axil_clk -> axil_clk, functional              203
   axil_clk -> axil_clk, scan                     22
   axil_clk -> clk, functional                    73
   axil_clk -> clk, scan                           2
   clk -> axil_clk, functional                    81
   clk -> axil_clk, scan                          10
   clk -> clk, functional                       2519
   clk -> clk, scan                             2727

   hold buffers: 5637 of 54234 placed standard cells (10.39%, taps, fill and decap excluded), 411.1 um2
   scan hops with hold slack at or above zero without their buffers: 1538 of 1852

"before" is the median hold slack of a hop less the delay of its hold
buffers, an estimate of its slack without them. There are two causes:

- The macros' inputs need 50 ps of hold at every corner (the fakeram
  Liberty), against about 5 ps for a flop. 2,210 buffers, four to a hop,
  serve them, and these hops would miss by 38 ps without them.
- Scan hops join neighbouring flops 1.4 um apart, and the capture clock
  arrives about 40 ps after the launch clock between gated branches. The
  repair after the clock tree aims at 20 ps of hold slack
  (HOLD_SLACK_MARGIN) on estimated parasitics, so it buffers every hop below
  that. In the final timing 1,538 of the 1,852 scan hops, which hold 2,761
  buffers, would have zero or more slack without them.

The scan hops are the first candidate for recovery: a smaller margin on SI
pins, or removing buffers from hops that keep 10 ps without them. No flow
change was made here.

Views and read-back
-------------------

``make views`` wrote the views and read them back (VIEW READBACK PASS). The
read-back's early and late arrivals at the reference registers matched the
integration notes within 0.5 ps. Through the LEF and Liberty every port
group lay within 1.9 ps of the block's own slack at SS and FF, and the flat
top read internal setup and hold exactly as the block alone (SS +19.9 /
+31.8 ps, FF +407.9 / +10.4 ps between registers and macros). The table is
in the integration notes. The flat top's boundary rows differ by up to 6.5 ps
and are not judged, because sta leaves the nets between the top's drivers
and the block's pins partly without parasitics.

The views were first written from a copy of the database at the clock tree,
without parasitics, where the Liberty of the previous version read output
hold up to 34 ps too well and input checks up to 18 ps off. Three causes were
found and fixed there: the model was written at zero input slew, the
block's derates were missing from the input checks, and a Liberty arc holds
one delay, which the model took from the late analysis. The fixes are
described in the integration notes.

``make views`` ran once by hand as soon as the recovered database existed,
beside sign-off, and again at the end of the run's command.

Not done
--------

- ``--release`` and ``--record`` together are refused, so runs/signoff.csv
  still holds run 11's figures, which run 12's equal.
- Mutants 18, 20 and 24 survive the sign-off mutant run, as listed in the
  README. 20 is caught by ``make clock-gates``.
- The hold buffers were counted, not reduced.
