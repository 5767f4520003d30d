Run 05: the frozen RTL, and hold repair that stopped between the clocks
========================================================================

Run 05 built the frozen RTL (a737f6a) from a clean checkout at commit f59cf87,
with the sign-off configuration of 3f21cc2 (feed points on the 5.4 um M9 grid),
through GDS and a full ``make signoff``.

Placement closed: -5.0 ps and -6.4 ps TNS at SS after detailed placement,
against -57.1 ps in run 04, and the setup repair after the clock tree ended at
+0.95 ps. The hold repair after the tree did not close::

   [INFO RSZ-0046] Found 2638 endpoints with hold violations.
       0 |  0 |    0 | 0 | +0.0% | -212.965 | -27000.734 | ctrl.clear_seen$_DFF_P_/D
   final |  0 |  117 | 0 | +3.5% | -150.313 |  -2022.674 | left_skid.stage_data[1]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every failing path ran from axil_clk to clk. The clk registers sit behind
clock gates, and the tree builder delays the ungated register branch by six
BUFx16f to match the gated ones, while the axil_clk tree has no gate. At SS
the mean register arrival was 402 ps on clk and 176 ps on axil_clk. Every
axil_clk to clk path, the scan paths through the lockup latches included,
needed about 200 ps of hold delay, and the buffers added for it then broke
setup on the same paths.

Sign-off
--------

::

   FAIL  clocks  slew/func/TT: 63.784 ps (at most 60),
                 plane_eval.s1_disp[10]$_DFFE_PP_/CLK; 1 of 7406 pins over
   OPEN  slack   setup/func/SS: -0.061205 ns, regs.cfg_live[42]$_SDFFE_PP0P_/QN
                 to ctrl.right_col_left[10]$_DFFE_PP_/D; 10 of 15502 endpoints
   FAIL  gatesim, rtl, ir   nothing fails under the pending row: remove the row
   FAIL  record  figures moved from run 03

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 05
   * - Setup slack, func, SS
     - -27.6 ps (fold)
     - -61.2 ps (axil_clk to clk, hold buffers)
   * - Hold slack, func, FF
     - +11.5 ps
     - +7.2 ps
   * - Static IR drop, VDD / VSS
     - within 3% / 3.09%
     - 1.70% / 1.47%
   * - Clock slew at typical, register pins
     - 43.6 ps
     - 63.8 ps (one flop)
   * - Utilization, routed
     - 56.8% (old outline)
     - 56.3%
   * - Power on the workload (estimate)
     - 43.0 mW
     - 43.6 mW

The denser M8 and M9 mesh took the VSS drop from 3.09% to 1.47%. The drop
map from ``scripts/ir_map.py`` on the sign-off's VSS voltages (mV, worst per
20 um square, north up)::

     100     -   5.8   1.6   3.1   3.1   3.1   2.4   1.4   0.6   0.5   0.1
      80   9.2   7.8   3.8   5.0  10.2   4.7   9.7   2.7   1.3   0.8   0.5
      60     -   6.8   5.8   6.9   7.5   5.5   5.2   2.9   1.5   1.0   0.6
      40     -   7.0   4.8   6.1  10.3   5.4   9.9   3.5   2.0   1.4   1.1
      20   9.7   7.5   6.8   6.3   6.7   7.5   6.5   4.5   2.8   2.1   1.8
       0   9.0   8.1   7.6   7.0   6.5   6.7   6.0   5.1   3.6   2.8   2.0

A dash marks a square with no cell or macro pin. The one flop over the clock
slew limit hung on a net of the tree that feeds seven leaf buffers, 40 um from
its BUFx12f driver.

Fixes
-----

- After the tree, a chain of BUFx16f behind the axil_clk pin buffer brings
  axil_clk's mean register arrival within half a stage of clk's (d7f8790).
  Run 06 took 11 stages, and its hold repair inserted 133 buffers after the
  tree and 444 after global routing, against 5,708 in run 04.
- After the tree, a register left on a net that feeds leaf buffers is moved
  to the nearest leaf (905fbca).
- The outline was sized again from run 06 (905fbca), since the frozen RTL and
  the repairs filled the outline sized from run 03 to 56%.
