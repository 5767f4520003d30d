Run 10: make signoff from a clean checkout, signed off
======================================================

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
6c56366 at NUM_CORES = 8, followed by ``make views``. It is the first run in
which one ``make signoff`` goes from the RTL through the Vt stage and the hold
ECO to sign-off and the project's own checks. ``make signoff`` took 166
minutes and ended with::

   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   make signoff: all checks passed

The record check was not applicable because this run wrote runs/signoff.csv.

Flow
----

The flow files had not changed since run 07. The Vt stage printed the same
lines as it did on run 07's database, and the routed database has the same
Vt shares (6.9% SLVT, 88.3% RVT), so it matches run 07's as far as those
counts show. ``make signoff-base`` was not run on it. The stages after
routing::

   [INFO FLW-0771] Vt stage: 0 setup and 1 hold endpoints miss, 11 pins over the slew limit
   [INFO FLW-0772] Vt recovery: 6354 LVT and SLVT cells, 4282 moved to RVT, 1290 kept
   [INFO FLW-0773] slew: place4737 to BUFx10_ASAP7_75t_SL
   [INFO FLW-0781] hold ECO: 6 endpoints below 5.0 ps of hold slack, 0 miss setup
   [INFO FLW-0782] hold ECO: 1 buffers at regs.s_axil_rdata[17]$_SDFFCE_PN0P_/D, hold slack 10.9 ps, setup slack 201.2 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0784] hold ECO: 6 buffers inserted and routed (hold_eco_012358, ...)

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement
     - 17
   * - Clock tree, balance and repair
     - 8
   * - Global route and repair
     - 14
   * - Detailed route
     - 31
   * - Final report and GDS
     - 5
   * - Vt stage
     - 12
   * - Hold ECO (detailed route 20)
     - 24
   * - Final report and GDS of the recovered copy
     - 4
   * - Sign-off
     - 20
   * - Own checks (scan shift simulation most of it)
     - 30

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (LVT leaf)
     - Run 10 (hold ECO)
   * - Setup slack, func, SS / TT / FF
     - +20.0 / +200.4 / +269.1 ps
     - +19.9 / +196.1 / +269.1 ps
   * - Hold slack, func, SS / TT / FF
     - +18.3 / +13.8 / +2.5 ps
     - +18.2 / +14.1 / +7.0 ps
   * - Setup slack, shift, SS
     - +238.9 ps
     - +238.9 ps
   * - SLVT / LVT / RVT share
     - 3.5 / 0.4 / 96.2%
     - 3.5 / 0.4 / 96.2%
   * - Clock tree cells not RVT
     - 1
     - 0
   * - Placed standard cells
     - 54,214
     - 54,220
   * - Static IR drop, VDD / VSS
     - 1.67 / 1.52%
     - 1.67 / 1.52%
   * - Power on the workload (estimate)
     - 43.7 mW
     - 43.7 mW
   * - Port skew / clock slew at typical
     - 21 / 40.7 ps
     - 21 / 40.7 ps

The own checks passed: floorplan (40 of 40), eight scan chains of 925 and
926 flops with one lockup latch, Vt mix, clock tree at SS, TT and FF (skew at
SS 58.5 ps on clk and 65.4 ps on axil_clk, register clock slew 41.6 ps at
typical), timing in both modes at SS and FF, the four-state reset simulation
on RTL and netlist, and the scan shift simulation through all eight chains.
signoff/pending is empty after this run.

The worst hold path at FF is now regs.s_axil_rdata[30] at +7.0 ps, an
endpoint that the ECO did not buffer because its own timing gave it more
than 5 ps. The ECO's detailed route still walks the whole die, so six
buffers cost 20 minutes.

Hand-off views
--------------

``make views`` wrote GDS, LEF, SS and FF Liberty, netlist, SPEF, both SDC
files and the Vt-mix report to build/views/ in under two minutes. The
leakage lines of that report were added after this run (commit eebbae9) and
were run by hand on the same database with scripts/leakage.tcl::

   corner       cells (uW)    macros (uW)
   slow              221.0          902.3
   typical            28.8          902.3
   fast               19.5          902.3

Standard-cell leakage at SS is 7.7 times that at TT. The macro figure comes
from the SRAMs' typical-only Liberty at every corner and is an estimate. The
views themselves were not read back into a chip-level run.

Later commits
-------------

Two flow files changed after this run without a new ``make signoff``: the
leakage lines of the views (eebbae9), and the loader that the Vt stage and
the hold ECO now share (6fbe795), which moved their first twelve lines into
flow/load_routed.tcl unchanged. The loader was run on run 10's recovered
database and read the same worst slacks as sign-off (hold +7.0 ps, setup
+19.9 ps), and the hold ECO run there found no endpoint below 5 ps and wrote
the database unchanged. The recover stage itself was not run again.
