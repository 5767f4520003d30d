Run 03: first routed layout and the first sign-off run
======================================================

The base variant went through the whole flow on the RTL of commit 340b1c3,
with scan stitching after global placement, the clock tree, global and
detailed routing, fill and GDS, at NUM_CORES = 8. ``signoff run
signoff/dru.toml`` then ran every check on that database (configuration of
commit ea1d157, figures recorded in runs/signoff.csv). The RTL moved on by one
commit (602311d, the live-ENABLE check of the stripe start) while the layout
was built, which the gatesim and rtl checks show.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Global placement, resize, detailed placement
     - 9.5
     - setup -37.7 ps, TNS -163 ps at SS
   * - Clock tree and repair
     - 4.8
     - 3,517 hold buffers, most on scan inputs
   * - Global route
     - 7.9
     - no overflow, setup -36.4 ps, hold +20 ps
   * - Detailed route
     - 27.5
     - no router violation (18.6 GB peak)
   * - Final report and GDS
     - 6
     - 52,776 standard cells, utilization 56.8%

An earlier attempt on the placement of run 02 stopped in global route with
GRT-0232: the power stacks from M2 to M9 left no vertical capacity under each
M9 strap, and pdngen had left out their M5 to M6 cuts, so the grid was not
connected either. The grid now has straps on M5, M6, M7, M8 and M9, drawn and
connected by pdngen, with the cut pitches that the kit's via rules need.

Sign-off
--------

::

   PASS  placement, size, grid, design, equiv, electrical, parasitics,
         corners, crossings, lvs, clocks, exceptions, routing, coverage,
         bench, macros, power, drc, mutants, goals (22 checks)
   FAIL  slack  setup/func/SS: -0.027639 ns, segment.g_quarter[0].macro.macro/
         rdata_out[16] to segment.solver.fold_sum[39]; 10 of 14500 endpoints
   FAIL  ir     drop/VSS: 3.09 % (at most 3), 21.6 mV at front.row_b.macro
   FAIL  gatesim, rtl  layout one RTL commit behind
   FAIL  structure, sdc  constant and unread port bits, scan ports in func mode

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -27.6 / +189.7 / +257.0 ps
   * - Hold slack, func, SS / TT / FF
     - +12.7 / +11.6 / +11.5 ps
   * - Setup slack, shift, SS
     - +244.7 ps
   * - clk insertion at SS, skew
     - 427 ps mean, 52 ps
   * - axil_clk insertion at SS
     - 212 ps
   * - Port skew
     - 19 ps
   * - Power on the workload, typical (estimate: typical-only macro model)
     - 43.0 mW, of which macros 35.7 mW
   * - Static IR drop, VDD / VSS
     - within 3% / 3.09%
   * - Wire length
     - 238 mm, 0 router violations, 0 DRC beyond the stock markers

The structure and sdc failures were answered at once: the result bits and
responses that the specification fixes and the address and data bits it
ignores are listed with reasons, and the scan pins carry the stream budget in
func mode. A rerun of those two checks passed (21 of 21 and 7 of 7).

The power check gives these macro rows of power/instances.tsv (watts; the
stated macro power of 3, 5 and 4 mW is added on top by the check)::

   front.prev_row.ram.macro          fakeram_256x128     total 0.000666
   front.row_a.macro                 fakeram_256x64      total 0.000866
   front.row_b.macro                 fakeram_256x64      total 0.000863
   segment.g_quarter[0].macro.macro  fakeregfile_128x64  total 0.001638
   segment.g_quarter[1].macro.macro  fakeregfile_128x64  total 0.001636
   segment.g_quarter[2].macro.macro  fakeregfile_128x64  total 0.001377
   segment.g_quarter[3].macro.macro  fakeregfile_128x64  total 0.001633

The Liberty energy of the gated macro clocks comes to 8.7 mW, against the
30 mW that free-running clocks would draw, and the check adds the stated
27 mW to it, which gives the 35.7 mW of macro power.

Own checks
----------

The scan shift simulation passed on the routed netlist: eight chains of 862 or
863 flops, two lockup latches in chain 0, every chain's length and inverted
content seen at scan_out. The four-state reset simulation passed on the RTL
and on the routed netlist, for both resets together and each alone. The clock
tree check at typical failed on slew:
77.7 ps at the previous-row macro's clock pin against the kit's 60 ps, and
119.6 ps at the input of the root buffer from the port.

Next
----

- Rebuild from the current RTL, which clears gatesim and rtl.
- Setup: register the segment-table read data ahead of the fold adder, or
  repair the ten endpoints by ECO on the routed database.
- IR: VSS drop peaks at the west end, 35 um from the nearest VSS bump.
- Clock slew: a stronger root at the clk pin and stronger drivers of the
  macro clock pins.

Not run: make signoff and make views from a clean checkout. The layout was
built by stage targets in a working copy.
