Run 06: axil_clk balanced to clk
================================

Run 06 is run 05 with the axil_clk balance after the tree (commit d7f8790,
clean checkout). Everything up to the clock tree was the same as in run 05.
The balance added 11 BUFx16f behind the axil_clk pin buffer::

   [INFO FLW-0761] axil_clk balance: 11 buffers, clk arrives -8.3 ps after axil_clk at SS

The hold repair then closed, with far fewer buffers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Hold after the tree, before repair
     - -213.0 ps, 2,638 endpoints
     - -67.3 ps, 2,584 endpoints
   * - Hold buffers after the tree / after global route
     - did not close at -150.3 ps (RSZ-0064)
     - 133 / 444, +20 ps margin
   * - Setup slack, func, SS (sign-off)
     - -61.2 ps
     - +23.1 ps
   * - Hold slack, func, FF / SS (sign-off)
     - +7.2 / +27.5 ps
     - +7.5 / +28.9 ps
   * - Mean register arrival at SS, clk / axil_clk
     - 402 / 176 ps
     - 402 / 438 ps
   * - Utilization, routed
     - 56.3%
     - 56.1%

Sign-off passed slack, ir (VDD 1.70%), drc, lvs, equiv, crossings and the
rest. The remaining failures were the rows of signoff/pending that no longer
fail (gatesim, rtl, ir, slack), the record of run 03's figures, and the
clocks check::

   FAIL  clocks  slew/func/TT: 63.294 ps (at most 60),
                 plane_eval.s1_disp[10]$_DFFE_PP_/CLK; 1 of 7406 pins over

That is run 05's stray flop, since both runs share the tree. The fix of
905fbca moves such flops to a leaf net. Run 07 was built with it and with the
outline sized from this run's 11,687 um² of cells, taps and macros at 54%.
