Run 01: first placement and the segment-table depth
===================================================

The first full RTL (SEG_DEPTH = 128) went through synthesis, floorplan and
placement with the committed flow at NUM_CORES = 8, in 18 minutes. A second
synthesis with SEG_DEPTH = 64 was made on the same RTL to size the block.

Size
----

.. list-table::
   :header-rows: 1

   * - SEG_DEPTH
     - cells after synthesis
     - flops
     - cell area (um2)
     - placed standard cells
   * - 128
     - 59,700
     - 7,307
     - 11,528 (macros included)
     - 58,040 (taps and end caps excluded)
   * - 64
     - 53,185
     - 7,009
     - 10,832 (macros included)
     - not placed

At 128 the placed block is 16% over the planned 50,000 cells, before the
clock tree and hold repair add their buffers. The equivalence table and its
lookups shrink by half at 64, which removes 6,500 cells. We set SEG_DEPTH to 64,
which comes nearest 50,000 placed cells. The segment-table macros keep their
128 words, of which the upper half is unused.

The solver came out at about 21,000 cells against the 14,000 of the plan's
estimate. The 37 by 60 bit Booth multiplier and the three dividers with their
79-bit subtractors take most of it.

Timing
------

Setup at SS (0.63 V, 100 C), func mode, estimated wires, scan flops and clock
gates in, no repair after placement::

   detailed place report_tns
   tns max -4554.18
   detailed place report_wns
   wns max -125.59

Every failing path lay in the solver. The worst groups ran from the solver's
state register through its decode into the read address and read clock-gate
enable of all four segment-table macros (-125.6 ps, 32 endpoints), and from
the state into the fold's root and label registers (-53 ps). The port budgets
held with margin: stream inputs +178 ps, stream outputs +274 ps, AXI4-Lite
inputs +348 ps and outputs +789 ps.

The fix that followed drives the macro ports of the segment table from flops
and splits the wide negation and the divider operand selection over two
stages.

Not run
-------

Clock tree, routing, scan stitching, hold repair and the flow's repair after
placement were not run. The Vt mix after detailed placement read SLVT 9.0%,
LVT 6.7% and RVT 84.3%.
