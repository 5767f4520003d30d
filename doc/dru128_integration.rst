Flandreau-DRU dru128 integration notes
======================================

``dru128`` is the derivative of ``dru`` with the segment table at 128
entries. It is delivered as a hard block with the same views as dru, named
``dru128``. Its ports, clocks, resets, scan chains, port budgets, drivers and
loads are exactly dru's, so everything in the Flandreau-DRU integration notes
applies to it, except for the outline, the clock arrivals and the view
read-back, which are given here. These notes describe the first full pass
of dru128 (run 16b), which is not released. Run 17b rebuilt the same layout
and signed it off with the shift constraints that time every register:
shift mode reads +242.3 ps of setup at SS and +10.9 ps of hold at FF, and
scan_en into the clock gates' SE pins +435.5 ps of setup at SS and +288.1 ps
of hold at FF.

Outline and pins
----------------

The block is a rectangle of 216.00 × 110.16 um (23,795 um²), long side south,
with its origin at the south-west corner. It does not fit dru's outline of
212.76 × 108.00 um, so the chip reserves its own.

The pins keep dru's order, layers and places measured from the south-west
corner. The 211 south pins lie on M5 at a pitch of 0.864 um within each
interface, with 6 um between interfaces, from 6.012 um (s_axis_left_tdata[0])
to 202.860 um (s_axil_rready). The 21 west pins lie on M4 at dru's heights.
The fabric below the block is therefore wired the same way for either block,
and the 13.14 um east of the last south pin carry no pins. The floorplan check
holds every south pin to these offsets.

Power
-----

The supply straps, layers and bump plan follow dru's. The VDD bump array
starts at (25, 25) um and the VSS array at (50, 50) um, each at a 50 um
pitch, with eight bumps of each rail over the core. The feed points are
generated for this outline by scripts/bump_sources.py.

Clocks
------

The clock pins, periods, the 20 ps of allowed skew between them and the
tree's structure are dru's. The mean insertion delay at the registers,
measured by the project's clock tree script on the layout of run 16b, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk
     - 424 ps
     - 307 ps
     - 241 ps
   * - axil_clk
     - 451 ps
     - 329 ps
     - 257 ps

The port budgets count from the register of each clock whose arrival lies
nearest the mean. The chip's registers at the stream and AXI4-Lite ports
must be timed as if clocked at that register's arrival, late for setup and
early for hold. Its arrivals on the layout of run 16b, with the 5% derates,
are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Early
     - Late
   * - clk
     - SS
     - 385 ps
     - 463 ps
   * - clk
     - FF
     - 221 ps
     - 261 ps
   * - axil_clk
     - SS
     - 418 ps
     - 483 ps
   * - axil_clk
     - FF
     - 239 ps
     - 275 ps

Hand-off views and read-back
----------------------------

``make views BLOCK=dru128`` writes dru128.gds, dru128.lef,
dru128_slow.lib, dru128_fast.lib, dru128.v, dru128.spef, the two mode SDC
files and dru128_vt_mix.rpt to build/views/dru128/, made as dru's views are.
Its read-back times the block in a one-instance top from these views, with
the arrivals in the table above.

On run 16b the first read-back failed, as it should, while this table still
held dru's FF arrivals (``fast clk: integration notes give 216 and 251 ps,
the layout 220.6 and 261.2 ps``, 14 rows). With the table set to run 16b's
layout it passed: every abstract port group lies within 2.3 ps of the
block's own slack (AXI4-Lite inputs, setup at SS), and the flat top reads
internal setup and hold exactly as the block alone (+1.8 ps and +38.5 ps at
SS, +10.9 ps of hold at FF). The views of run 16b are those of a first pass
and are not released.
