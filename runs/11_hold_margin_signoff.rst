Run 11: make signoff with a 10 ps hold ECO
==========================================

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
9711faf at NUM_CORES = 8, followed by ``make views``. It differs from run 10
in the hold ECO, which now aims 10 ps above zero instead of 5, and in the
loader that the Vt stage and the ECO share. The chip's flat timing reads hold
inside a block a few ps worse than the block alone, and run 10 left the
AXI4-Lite read-data registers at +7.0 ps at FF. ``make signoff`` took 167 minutes and ended with::

   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   make signoff: all checks passed

Flow
----

Every stage up to the Vt stage printed the same lines as in run 10, and the
Vt stage moved the same 4,282 cells back to RVT. The ECO then found 20
endpoints below the new margin and gave each one buffer::

   [INFO FLW-0781] hold ECO: 20 endpoints below 10.0 ps of hold slack, 0 miss setup
   [INFO FLW-0782] hold ECO: 1 buffers at regs.s_axil_rdata[30]$_SDFFCE_PN0P_/D, hold slack 16.8 ps, setup slack 172.9 ps
   [INFO FLW-0782] hold ECO: 1 buffers at axil_reset_sync.stage1_n$_DFF_P_/SI, hold slack 19.5 ps, setup slack 198.1 ps
   [INFO FLW-0782] hold ECO: 1 buffers at ctrl.filled[1]$_SDFFE_PP0P_/D, hold slack 20.6 ps, setup slack 391.7 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0784] hold ECO: 20 buffers inserted and routed (hold_eco_012358, ...)

Eighteen of the 20 are AXI4-Lite read-data registers, which capture clk-domain
counters on axil_clk. One is the scan input of the AXI4-Lite reset
synchronizer's first stage, which only shift mode uses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement
     - 17
   * - Clock tree, balance and repair
     - 7
   * - Global route and repair
     - 13
   * - Detailed route
     - 31
   * - Final report and GDS
     - 4
   * - Vt stage
     - 11
   * - Hold ECO (20 buffers)
     - 23
   * - Final report and GDS of the recovered copy
     - 4
   * - Sign-off
     - 22
   * - Own checks
     - 34

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (5 ps ECO)
     - Run 11 (10 ps ECO)
   * - Hold buffers of the ECO
     - 6
     - 20
   * - Setup slack, func, SS / TT / FF
     - +19.9 / +196.1 / +269.1 ps
     - +19.9 / +196.1 / +269.1 ps
   * - Hold slack, func, SS / TT / FF
     - +18.2 / +14.1 / +7.0 ps
     - +18.2 / +15.0 / +10.4 ps
   * - Worst hold endpoint at FF
     - regs.s_axil_rdata[30]
     - ctrl.reserved[5] (scan input, from front.right_writer.cfg_next[18])
   * - Setup slack, shift, SS
     - +238.9 ps
     - +238.9 ps
   * - SLVT / LVT / RVT share
     - 3.5 / 0.4 / 96.2%
     - 3.4 / 0.4 / 96.2%
   * - Placed standard cells
     - 54,220
     - 54,234
   * - Standard-cell and macro area
     - 11,699 um² (54.1%)
     - 11,700 um² (54.1%)
   * - Static IR drop, VDD / VSS
     - 1.67 / 1.52%
     - 1.67 / 1.52%
   * - Power on the workload (estimate)
     - 43.7 mW
     - 43.7 mW
   * - Port skew clk / axil_clk at SS
     - 21 / 9 ps
     - 21 / 9 ps
   * - Clock slew at register pins, typical
     - 40.7 ps
     - 40.7 ps

The own checks passed: floorplan (40 of 40), eight scan chains of 925 and
926 flops with one lockup latch, Vt mix, clock tree at SS, TT and FF (skew at
SS 58.5 ps on clk and 65.4 ps on axil_clk, mean insertion 406 and 433 ps),
timing in both modes at SS and FF, the four-state reset simulation on RTL
and netlist, and the scan shift simulation through all eight chains.
signoff/pending stays empty.

Hand-off views
--------------

``make views`` wrote GDS, LEF, SS and FF Liberty, netlist, SPEF, both SDC
files and the Vt-mix report to build/views/ in four minutes. Each Liberty view
is written in a session with only its own corner loaded, and the fast view
keeps the fast times: s_axil_rvalid's clock-to-output at the smallest load is
597 ps in the SS view and 325 ps in the FF view, both counted from the clock
pin, so the block's insertion delay is inside them. Leakage from the same
report::

   corner       cells (uW)    macros (uW)
   slow              221.0          902.3
   typical            28.8          902.3
   fast               19.5          902.3

The macro figure rests on the SRAMs' typical-only Liberty and is an
estimate.

Not done
--------

The views were not read back into a chip-level run, so the 4 to 6 ps by
which flat timing reads hold worse is taken from experience with this kit
and not measured on this block. The ECO's detailed route still walks the
whole die.

Later commits
-------------

The commits after 9711faf change no input of the flow or of sign-off. They
remove the opening comment of three scripts (picture, feed points, drop map),
add the ``make picture`` target, and add records and documents.
