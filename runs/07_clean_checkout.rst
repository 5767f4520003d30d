Run 07: make signoff from a clean checkout
==========================================

Run 07 is the full ``make signoff`` from a clean clone of commit 905fbca at
NUM_CORES = 8: the frozen RTL (a737f6a), the outline sized from run 06 at 54%
(die 212.76 × 108.00 um), the axil_clk balance and the stray-sink step after
the tree. The sign-off configuration and signoff/pending were taken up to
commit 16989e8 before the sign-off step started (the feed points for the new
outline, and the pending rows that runs 05 and 06 had shown to pass). The flow
files did not change between the two commits.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 1.9
     - 49,128 cells
   * - Floorplan, global placement, resize, detailed placement
     - 15
     - WNS 0.0 ps at SS
   * - Clock tree, balance and repair
     - 7.8
     - no stray sink, 10 balance buffers, 2,369 hold buffers, setup +0.09 ps
   * - Global route and repair
     - 12.8
     - no overflow, 175 more hold buffers, setup +0.02 ps
   * - Detailed route
     - 31.3
     - no router violation
   * - Fill, final report, GDS
     - 6
     - 54,214 standard cells, utilization 54.1%

Run 06's routing and sign-off and a CI check shared the machine with this
run, so the minutes are longer than on an idle machine.

Sign-off
--------

::

   PASS  lock, placement, size, grid, structure, design, equiv, parasitics,
         corners, crossings, lvs, constrained, clocks, exceptions, sdc, bench,
         routing, macros, power, coverage, ir, gatesim, drc, rtl, mutants,
         goals (26 checks)
   FAIL  electrical  slew/func/FF: 11 pins over; worst _74262_/A2 0.3242 ns
                     (at most 0.32)
   FAIL  slack       hold/func/FF: -0.000205 ns, ctrl.filled[17]$_SDFFE_PP0P_/QN
                     to regs.s_axil_rdata[17]$_SDFFCE_PN0P_/D; 1 of 15499
   FAIL  record      figures moved from run 03

The 11 pins all hang on one net of fanout 68, driven by a BUFx10 (place4737)
that placement repair had put in. The hold miss is a path from clk to
axil_clk, where axil_clk's leaf reaches the capture register 48 ps after
clk's leaf reaches the launch register at FF, since the balance is set at SS.
The flow's own repair had given it +20 ps on estimated clock wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +21.0 / +234.4 / +271.0 ps
   * - Hold slack, func, SS / TT / FF
     - +18.3 / +14.7 / -0.2 ps
   * - Setup slack, shift, SS
     - +244.8 ps
   * - Mean register arrival, clk / axil_clk, SS
     - 407 / 434 ps
   * - Skew among clk registers / port skew
     - 66 / 21 ps
   * - Clock slew at register pins, typical
     - 40.7 ps
   * - Static IR drop (worst rail)
     - 1.67%
   * - Power on the workload (estimate, typical-only macro model)
     - 43.7 mW, of which macros 35.7 mW
   * - Utilization (cells, taps and macros over the core)
     - 54.1%
   * - Wire length, DRC
     - 248 mm, 0 violations beyond the stock markers

The power check gives these macro rows of power/instances.tsv (watts; the
stated macro power of 3, 5 and 4 mW is added on top by the check)::

   front.prev_row.ram.macro          fakeram_256x128     total 0.000667
   front.row_a.macro                 fakeram_256x64      total 0.000866
   front.row_b.macro                 fakeram_256x64      total 0.000863
   segment.g_quarter[0].macro.macro  fakeregfile_128x64  total 0.001637
   segment.g_quarter[1].macro.macro  fakeregfile_128x64  total 0.001635
   segment.g_quarter[2].macro.macro  fakeregfile_128x64  total 0.001376
   segment.g_quarter[3].macro.macro  fakeregfile_128x64  total 0.001632

The project's own checks on this database: floorplan (40 of 40), scan chains
(8 chains of 925 or 926 flops, one lockup latch), Vt mix, clock tree at SS,
FF and typical (worst register pin 42.5 ps at typical), timing per mode and
corner, the four-state reset simulation on the RTL and the routed netlist,
and the scan shift simulation through all eight chains of the routed netlist
passed, except the timing check at FF in both modes, which shows the same
hold miss (-0.2 ps). ``make signoff`` therefore ended with
``failed: signoff layout-checks``.

Both misses are closed on the same database by the Vt stage that followed
(run 08).
