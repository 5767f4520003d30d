Run 02: placement at SEG_DEPTH 64 with the reworked solver
==========================================================

Same flow as run 01 at NUM_CORES = 8, on the RTL of commit e1668b7 with the
depth set to 64 (FLOW_VARIANT p02, the depth given as a top parameter; the
RTL default became 64 in the next commit, with the same netlist).

The solver rework of e1668b7 drives the segment-table macro ports from flops,
registers the equivalence lookup, takes the fold sum straight from its adder
and turns the three radix-4 dividers into radix-2 dividers sharing one divisor.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (128, old solver)
     - Run 02 (64, new solver)
   * - Cells after synthesis (macros included)
     - 59,700
     - 47,718
   * - Placed standard cells (taps excluded)
     - 58,040
     - 46,146
   * - Utilization (cells, taps and macros over the core)
     - 53.8%
     - 47.9%
   * - WNS, SS, detailed placement
     - -125.6 ps
     - -14.5 ps
   * - TNS
     - -4,554 ps
     - -28 ps
   * - SLVT / LVT / RVT share of standard cells
     - 9.0 / 6.7 / 84.3%
     - 6.9 / 5.0 / 88.1%

The remaining misses are two endpoints of the solver's plane write data, fed
by a carry chain of MAJ cells::

   _49065_/Y (XNOR2x2_ASAP7_75t_SL)      944.9
   segment.solver.wr_data[88]$_DFF_P_/D  (SDFHx1_ASAP7_75t_R)
   library setup time                     -39.7
   slack (VIOLATED)                       -14.5

The port budgets held: result TREADY to the FIFO count +168 ps, right TREADY
output +300 ps, AXI4-Lite inputs +301 ps and outputs +752 ps. Placed timing is
within 50 ps of the period, the trial netlist's target, with scan flops and
clock gates in and no repair after placement.

The core was sized for 54% at a depth of 128 and is now at 47.9%. The outline
is fixed again at RTL freeze. The placement picture shows the logic packed
around the segment-table macros and the east end, with the channel east of
the right-row macros nearly empty.

Not run: clock tree, routing, scan stitching and hold repair.
