Flandreau-DRU integration notes
===============================

``dru`` is delivered as a hard block with GDS, LEF, SS and FF Liberty, the
routed netlist, SPEF and SDC. These notes give what chip integration must
provide around it. The behaviour at the pins is in the interface
specification (Flandreau-DRU ports and registers), and the function in the
block specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Func mode
     - Shift mode
     - Source
   * - clk
     - 1.0 ns
     - 5.0 ns
     - chip clock
   * - axil_clk
     - 2.0 ns
     - 5.0 ns
     - clk's source divided by two, rising edges aligned with clk

The two clocks are synchronous and the block times every path between them
as an ordinary single-cycle path. The chip must deliver the two clock pins
with at most 20 ps of skew between them, at every corner. The block's SDC adds
this 20 ps to the uncertainty of every path between the clocks (50 ps setup
and 30 ps hold in place of 30 and 10). A larger skew needs the block to be
timed again.

The clock trees inside the block start at the west-edge pins, each behind a
BUFx12f beside its pin. axil_clk has no clock gate, so buffers behind its pin
buffer bring its mean register arrival to clk's at SS. The mean insertion
delay at the registers, which the chip-level tree must balance against, was
measured by the project's clock tree script on the layout of release 1.1
(run 15):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk
     - 411 ps
     - 298 ps
     - 234 ps
   * - axil_clk
     - 431 ps
     - 315 ps
     - 247 ps

The port budgets count from one register of each clock, the one whose
arrival lies nearest the mean. The chip's registers at the stream and
AXI4-Lite ports must be timed as if clocked at that register's arrival, late
for setup and early for hold, in both directions. Its arrivals on the
layout of release 1.1 (run 15), with the 5% derates, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Early
     - Late
   * - clk
     - SS
     - 374 ps
     - 449 ps
   * - clk
     - FF
     - 216 ps
     - 251 ps
   * - axil_clk
     - SS
     - 400 ps
     - 462 ps
   * - axil_clk
     - FF
     - 230 ps
     - 264 ps

Resets
------

rst_n resets the core on clk, and axil_rst_n the AXI4-Lite register file on
axil_clk. Both are active low, may be asserted asynchronously and pass a
two-flop synchronizer inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - rst_n
     - 16 clk cycles, with clk running
     - pipelines, tables, FIFO, counters, status, prefetched right rows
   * - axil_rst_n
     - 8 axil_clk cycles, with axil_clk running
     - register file (ENABLE to 0), AXI4-Lite handshakes

Both clocks must run during reset. The resets may be released in either order.
After a core reset alone with ENABLE still 1, the streams stay stalled until
software writes ENABLE 0 and then 1 (STATUS.RESTART), and both sources must
restart at the first pixel of a stripe. The recommended power-up sequence is
both resets together, release, program the registers, set ENABLE, and start
both sources.

Scan
----

Shift mode holds scan_en at 1 and runs both clocks at 5.0 ns. There are eight
chains from scan_in[i] to scan_out[i] on the west edge, with 2.0 ns of input
and output budget against clk. The scan flops have an inverting output, so the
data at scan_out is the shifted data inverted once for each flop of the chain.
In func mode scan_en must be held at 0.

dru_shift.sdc sets the case of shift mode on the scan flops' SE pins and
leaves scan_en free, timed into the clock gates' SE pins against its 2.0 ns
budget. OpenSTA passes no clock through a clock gate whose SE is held at 1,
so a case on scan_en itself would leave every register and macro behind the
gates untimed. A chip that times the block flat in shift mode must set its
case the same way.

On release 1.1's layout with these constraints (run 17a), shift mode reads
+238.9 ps of setup at SS, on rst_n's bounded path into its synchronizer, and
+10.2 ps of hold at FF. scan_en into the gates' SE pins reads +534.6 ps of
setup at SS and +285.6 ps of hold at FF.

Pins
----

The block is a rectangle of 212.76 × 108.00 um (22,978 um²), long side south,
with its origin at the south-west corner. All stream and AXI4-Lite pins are on the south edge in the order of the
fabric interface below the block, each bus least significant bit first from
west to east:

#. left stream: s_axis_left_tdata[0..31], tvalid, tready, tlast
#. right stream: s_axis_right_tdata[0..31], tvalid, tready, tlast
#. result stream: m_axis_result_tdata[0..31], tvalid, tready, tlast
#. AXI4-Lite: awaddr, awvalid, awready, wdata, wstrb, wvalid, wready, bresp,
   bvalid, bready, araddr, arvalid, arready, rdata, rresp, rvalid, rready

That is 211 pins on M5. clk, axil_clk, rst_n, axil_rst_n, scan_en,
scan_in[0..7] and scan_out[0..7] (21 pins) are on the west edge. The north and
east edges carry no signal pins. Each input is budgeted for a BUFx2_ASAP7_75t_R
driver and each output for a 10 fF load. The stream pins expect 400 ps of
input delay and 450 ps of output delay outside the block, and AXI4-Lite 1.0 ns
each way.

Routing and power
-----------------

Signals use M2 to M7, and the chip must not route over the block on those
layers. The block's supply straps are on M8 (horizontal) and M9 (vertical),
and the chip connects VDD and VSS from above M9.

For the static IR-drop analysis the block is fed from a bump array of each
rail at a 50 um pitch, the VSS array offset from the VDD array by half a pitch
in both directions. Each bump is a 16 um pad, modelled as feed points on every
M9 strap of its rail beneath the pad. With the VDD array starting at (25, 25)
um and the VSS array at (50, 50) um from the block's origin, one bump of each
rail lies over the segment-table macros. The feed points are generated by
scripts/bump_sources.py from the block's grid. The IR-drop limit of 3% a
rail applies to the block alone, and the chip's own drop above M9 adds to it.

Hand-off views
--------------

``make views`` writes the views to build/views/dru/ from the recovered database,
which is the database that is signed off. Each Liberty view is written in a
session with only its own corner loaded, so the fast view keeps the fast
clock-to-output times.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Made by
     - Use
   * - dru.gds
     - none
     - the flow's GDS merge of the recovered database
     - tape-out merge
   * - dru.lef
     - none
     - write_abstract_lef, with each layer that the block uses blocked over
       the whole block
     - chip floorplan, placement and routing
   * - dru_slow.lib
     - SS, 0.63 V, 100 C
     - write_timing_model from the func SDC without port drivers, then each
       input's setup and hold arcs raised by the block's 5% derates
     - chip timing, setup
   * - dru_fast.lib
     - FF
     - as dru_slow.lib, with only the FF libraries loaded
     - chip timing, hold
   * - dru.v
     - none
     - the routed netlist of the recovered database
     - flat chip timing, gate-level simulation
   * - dru.spef
     - one extraction, read at every corner
     - the flow's extraction of the recovered database
     - flat chip timing
   * - dru_func.sdc, dru_shift.sdc
     - SS and FF
     - the block's constraints as signed off
     - timing the block alone in each mode
   * - dru_vt_mix.rpt
     - leakage at SS, TT and FF
     - the project's Vt-mix and leakage scripts
     - Vt shares by count and by area, standby leakage

The kit's extraction rules give one RC set, so a single SPEF serves every
corner. The Liberty views are written without port drivers, at the slew that
a BUFx2 driver gives at each input, so the chip's own drivers are counted
once. Their delay arcs are nominal, and the chip's 5% cell and net derates
apply to them as to any cell. The chip's derates do not reach the block's
setup and hold arcs, so each input's arcs carry the block's derates, raised
by the difference between its derated and its nominal slack in the block.

Each output has two clock-to-output arcs. The larger is the block's late
path and the smaller its early path, which sees smaller pin capacitances and
slews (up to 41 ps faster at SS and 20 ps at FF on the release layout). The
chip's late analysis takes the larger and its early analysis the smaller.
Both arcs carry the condition scan_en low, because OpenSTA keeps only one of
two unconditional arcs between the same pins. The views therefore time func
mode only, and shift mode at the chip is timed flat.

View read-back
--------------

``make views`` ends by timing the block from its own views in a one-instance
top (chip_top), with the clocks, the 20 ps pin skew, the BUFx2 drivers, the
10 fF loads and the port budgets of these notes, at SS and FF. The top counts
its port budgets from the early and late arrivals in the table above. The
abstract form reads the LEF and the Liberty view of its corner. The flat
form reads the routed netlist and the SPEF. Each port group's worst setup
and hold slack through the abstract is compared with the block's own timing
of the same database, and so is the worst slack between registers and macros
in the flat form. The read-back fails where either differs by more than 3 ps,
where a port that the block times has no path through the Liberty, where a
LEF pin differs from the layout's, or where the table above differs from the
layout by more than 1 ps.

On the layout of release 1.1 (run 15) every abstract row lies within 1.9 ps of
the block's own slack, and the flat top's internal slack equals the block's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Check
     - Block (ps)
     - Abstract (ps)
     - Flat top (ps)
   * - SS
     - stream in
     - setup
     - 17.0
     - 18.8
     - 16.6
   * - SS
     - stream in
     - hold
     - 61.1
     - 62.6
     - 56.7
   * - SS
     - stream out
     - setup
     - 212.2
     - 213.4
     - 218.0
   * - SS
     - stream out
     - hold
     - 143.4
     - 144.5
     - 139.8
   * - SS
     - axil in
     - setup
     - 23.3
     - 25.2
     - 22.7
   * - SS
     - axil in
     - hold
     - 65.9
     - 66.8
     - 66.7
   * - SS
     - axil out
     - setup
     - 700.4
     - 701.0
     - 704.0
   * - SS
     - axil out
     - hold
     - 133.7
     - 135.2
     - 131.1
   * - SS
     - scan in
     - setup
     - 133.7
     - 135.5
     - 132.8
   * - SS
     - scan in
     - hold
     - 56.5
     - 57.8
     - 57.6
   * - SS
     - scan out
     - setup
     - 244.7
     - 245.5
     - 248.5
   * - SS
     - scan out
     - hold
     - 112.9
     - 114.1
     - 109.4
   * - SS
     - internal
     - setup
     - 9.3
     - -
     - 9.3
   * - SS
     - internal
     - hold
     - 41.4
     - -
     - 41.4
   * - FF
     - stream in
     - setup
     - 259.0
     - 259.7
     - 258.7
   * - FF
     - stream in
     - hold
     - 17.5
     - 17.4
     - 15.3
   * - FF
     - stream out
     - setup
     - 377.3
     - 378.5
     - 380.7
   * - FF
     - stream out
     - hold
     - 58.5
     - 59.4
     - 57.1
   * - FF
     - axil in
     - setup
     - 518.4
     - 519.5
     - 518.4
   * - FF
     - axil in
     - hold
     - 22.2
     - 23.0
     - 23.0
   * - FF
     - axil out
     - setup
     - 850.5
     - 850.8
     - 852.3
   * - FF
     - axil out
     - hold
     - 59.1
     - 59.0
     - 57.1
   * - FF
     - scan in
     - setup
     - 367.9
     - 368.6
     - 367.4
   * - FF
     - scan in
     - hold
     - 20.9
     - 20.7
     - 20.8
   * - FF
     - scan out
     - setup
     - 390.4
     - 391.0
     - 392.6
   * - FF
     - scan out
     - hold
     - 50.1
     - 50.9
     - 48.7
   * - FF
     - internal
     - setup
     - 396.7
     - -
     - 396.7
   * - FF
     - internal
     - hold
     - 10.2
     - -
     - 10.2

The flat form's boundary rows are listed but not judged. sta reads the SPEF
below the instance and leaves the nets between the top's drivers and the
block's pins partly without parasitics, which moves those rows by a few ps.

Internal hold at the one-instance top reads as in the block alone, so the
hold ECO's 10 ps above zero is a chosen margin for the chip's own clock
variation, not an allowance for a measured loss.

Changes in release 1.1
----------------------

Release 1.1 changes the physical design only. The RTL, the constraints, the
outline, the pins and the macro placement are those of release 1.0, and the
views have the same files, ports and form. For the chip, the following
differ (block timing on each release's recovered database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mean clk insertion at SS / TT / FF
     - 406 / 295 / 232 ps
     - 411 / 298 / 234 ps
   * - Mean axil_clk insertion at SS / TT / FF
     - 433 / 318 / 249 ps
     - 431 / 315 / 247 ps
   * - clk reference register, early / late, SS
     - 369 / 444 ps
     - 374 / 449 ps
   * - clk reference register, early / late, FF
     - 212 / 252 ps
     - 216 / 251 ps
   * - axil_clk reference register, early / late, SS
     - 402 / 465 ps
     - 400 / 462 ps
   * - axil_clk reference register, early / late, FF
     - 232 / 267 ps
     - 230 / 264 ps
   * - Stream input setup slack at SS (m_axis_result_tready)
     - 24.7 ps
     - 17.0 ps
   * - AXI4-Lite input setup slack at SS
     - 99.3 ps
     - 23.3 ps
   * - scan_in hold slack at FF
     - 12.3 ps
     - 20.9 ps
   * - Power on the workload (macros estimated)
     - 43.68 mW
     - 43.58 mW
   * - Standard-cell leakage at SS / TT
     - 221.0 / 28.8 uW
     - 214.2 / 28.2 uW
   * - Placed standard cells, of which hold buffers
     - 54,234, 5,637
     - 50,425, 1,830

The chip's tree must balance against the new insertion and count the port
budgets from the new reference arrivals (Clocks, above). The input setup
margins at SS are smaller because the hold repair now uses HB delay cells,
which give about 34 ps at FF but 80 to 100 ps at SS. The worst input paths
carry one at the pin: m_axis_result_tready (78 ps at SS) into the result
FIFO, and s_axil_wstrb[0] (102 ps) into the configuration registers.
Both margins are still positive with the budgets of these notes, so a chip
that keeps to them is unaffected.

The scan chains keep their lengths, first and last flops and lockup
latches, but the flops between the ends are in a new order, so test
patterns must be generated again from the 1.1 netlist.
