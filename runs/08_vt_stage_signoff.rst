Run 08: the Vt stage on run 07, signed off
==========================================

Run 08 is ``make signoff SIGNOFF_ARGS=--record`` at commit 6abea69, in the
build folder of run 07. The flow stages up to GDS were up to date and were
not run again (only the base GDS merge was repeated). The Vt stage then ran
on a copy of run 07's routed database, which ORFS's final report extracted
and streamed again as the variant recovered, and sign-off and the project's
own checks judged that copy.

::

   [INFO FLW-0771] Vt stage: 0 setup and 1 hold endpoints miss, 11 pins over the slew limit
   [INFO FLW-0772] Vt recovery: 6354 LVT and SLVT cells, 4282 moved to RVT, 1290 kept
   [INFO FLW-0773] slew: place4737 to BUFx10_ASAP7_75t_SL
   [INFO FLW-0774] hold: clock leaf clkbuf_4_15__f_axil_clk to LVT for regs.s_axil_rdata[17]$_SDFFCE_PN0P_/D
   [INFO FLW-0775] Vt stage: 1 drivers to SLVT, 1 clock leaves to LVT; 0 setup and 0 hold endpoints miss, 0 pins over the slew limit

The stage took about 19 minutes on 8 threads, and the final report and GDS
about 5. Sign-off::

   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The record check was not applicable because this run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (routed)
     - Run 08 (Vt stage)
   * - Setup slack, func, SS / TT / FF
     - +21.0 / +234.4 / +271.0 ps
     - +20.0 / +200.4 / +269.1 ps
   * - Hold slack, func, SS / TT / FF
     - +18.3 / +14.7 / -0.2 ps
     - +18.3 / +13.8 / +2.5 ps
   * - Setup slack, shift, SS
     - +244.8 ps
     - +238.9 ps
   * - Worst slew against the Liberty limit, FF
     - 324.2 ps against 320
     - within limits
   * - SLVT / LVT / RVT share of standard cells
     - 6.9 / 4.8 / 88.3%
     - 3.5 / 0.4 / 96.2%
   * - Leakage at typical
     - 0.962 mW
     - 0.937 mW
   * - Power on the workload (estimate)
     - 43.7 mW
     - 43.7 mW
   * - Static IR drop, worst rail
     - 1.67%
     - 1.67%
   * - Clock skew among clk registers, SS / clock slew at typical
     - 66 ps / 40.7 ps
     - 68 ps / 40.7 ps
   * - Mean register arrival at SS, clk / axil_clk
     - 407 / 434 ps
     - 406 / 433 ps

The recovery keeps a swap while the worst path through the cell has 20 ps of
setup slack, so the worst setup slack at SS stayed at the +20 ps that repair
had left. Leakage at typical, sign-off's power corner, is small beside the
macros' stated 27 mW, so the recovery shows mainly in the Vt shares. Leakage
at SS, where the standby budget lies, was not measured.

Of the 6,354 candidates, 1,290 were tried and swapped back because a path
through them fell below 20 ps, and 782 had less than 40 ps of slack and were
not tried. Where these cells sit in the design was not analysed.

Own checks
----------

On the recovered database the floorplan (40 of 40), scan chain, Vt mix and
per-mode timing checks, the four-state reset simulation and the scan shift
simulation through all eight chains passed; timing
reads +20.0 ps setup at SS and +2.5 ps hold at FF in func mode, the same in
shift mode. The clock tree check failed at every corner on one rule of its
own::

   tree cell BUFx16f_ASAP7_75t_L 1
   1 clock tree cells are not RVT
   clock tree check at typical: 1 failed

That is the leaf buffer that the hold fix moved to LVT, against the plan's
RVT-only clock tree. Skew (59 ps at SS) and register clock slew (41.6 ps at
typical) passed. The row stands in signoff/pending under clock_vt. A hold
buffer placed by a routing ECO on the routed database would close the same
miss with an RVT tree, and is the next step.

``make signoff`` ended with::

   layout checks failed: clock-tree-slow clock-tree-fast clock-tree-typical
   make signoff: failed: layout-checks
