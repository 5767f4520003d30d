Flandreau-DRU ports and registers
=================================

``dru`` is seen from outside through three AXI4-Stream ports on clk, an
AXI4-Lite slave on axil_clk, two resets and the scan pins. The left port
carries the left disparity map in pass one and the stripe's pass-one results
in pass two, the right port carries the right map, and the result port returns
one word for each left beat. What the block computes is defined in the block
specification (Flandreau-DRU block specification). This note gives what a
testbench sees at the pins.


Ports
-----

The module has one parameter, SEG_DEPTH (64 to 128, default 64). Ports are
listed in the order of the module header. The derivative block ``dru128`` has
exactly these ports, in the same order, and no parameter. It holds one ``dru``
at SEG_DEPTH = 128, so everything below applies to it with a depth of 128, and
its PARAMS register reads 128.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - clk
     - in
     - 1
     -
     - Core clock, 1.0 ns
   * - axil_clk
     - in
     - 1
     -
     - AXI4-Lite clock, 2.0 ns, divided by two from the source of clk, rising
       edges aligned
   * - rst_n
     - in
     - 1
     - clk
     - Core reset, active low, asynchronous assertion
   * - axil_rst_n
     - in
     - 1
     - axil_clk
     - AXI4-Lite reset, active low, asynchronous assertion
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs, unused in RTL
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs, tied 0 in RTL
   * - s_axis_left_tdata
     - in
     - 32
     - clk
     -
   * - s_axis_left_tvalid
     - in
     - 1
     - clk
     -
   * - s_axis_left_tready
     - out
     - 1
     - clk
     - From a flop
   * - s_axis_left_tlast
     - in
     - 1
     - clk
     -
   * - s_axis_right_tdata, _tvalid, _tready, _tlast
     - as left
     - as left
     - clk
     - TREADY from a flop
   * - m_axis_result_tdata
     - out
     - 32
     - clk
     - From a flop
   * - m_axis_result_tvalid
     - out
     - 1
     - clk
     - From a flop
   * - m_axis_result_tready
     - in
     - 1
     - clk
     -
   * - m_axis_result_tlast
     - out
     - 1
     - clk
     - From a flop
   * - s_axil_awaddr
     - in
     - 12
     - axil_clk
     -
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1, 1
     - axil_clk
     -
   * - s_axil_wdata
     - in
     - 32
     - axil_clk
     -
   * - s_axil_wstrb
     - in
     - 4
     - axil_clk
     -
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1, 1
     - axil_clk
     -
   * - s_axil_bresp
     - out
     - 2
     - axil_clk
     - Always OKAY (0)
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1, 1
     - axil_clk
     -
   * - s_axil_araddr
     - in
     - 12
     - axil_clk
     -
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1, 1
     - axil_clk
     -
   * - s_axil_rdata
     - out
     - 32
     - axil_clk
     -
   * - s_axil_rresp
     - out
     - 2
     - axil_clk
     - Always OKAY (0)
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1, 1
     - axil_clk
     -


Stream words
------------

Each beat carries one pixel. Disparities are unsigned 8.4 codes, with 0xFFF
for invalid.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - Left in, pass one
     - [11:0] left disparity. [31:12] ignored.
   * - Right in
     - [11:0] right disparity. [31:12] ignored.
   * - Result, pass one
     - [11:0] checked disparity (0xFFF where the check failed), [18:12] label
       field, [19] label valid, [20] in fit, [30:21] 0, [31] 0.
   * - Left in, pass two
     - The pass-one result word of the same pixel. Only [11:0], [18:12] and
       [19] are used.
   * - Result, pass two
     - [11:0] refined disparity, [12] filled from a plane, [30:13] 0, [31] 1.

A stripe is W × R beats on each stream, in raster order, with W and R taken
from the stripe's configuration copy. Bit 31 of a result word tells the two
passes apart.

TLAST
~~~~~

TLAST marks the last pixel of a row (x = W−1) on all three streams. The block
frames rows and stripes by its own counts and not by TLAST. An input beat whose
TLAST differs from (x = W−1), on the left stream in either pass or on the right
stream, sets the sticky STATUS.TLAST_ERR and is otherwise processed as usual.
Result TLAST is 1 exactly on x = W−1 in both passes.

TLAST is checked when a beat leaves its input skid, not at its handshake. The
beat can wait there for a long time while the result sink stalls, or, for the
left stream, while its right row is incomplete, or, for the right stream,
while no half of the ping-pong is free. Right beats that a stop discards from
the skid are dropped before the row writer and are not checked.


Handshakes
----------

Transfers follow AXI4-Stream. A beat moves at a rising clk edge at which TVALID
and TREADY are both high.

- Each input TREADY comes from a flop and does not depend on TVALID in the
  same cycle. TREADY may rise without TVALID and may fall without a transfer.
- Result TDATA, TVALID and TLAST come from flops. Once TVALID is high, it and
  the word stay unchanged until the beat is taken, except at a core reset.
- Sources may leave any gaps between beats, and the sink may hold TREADY low
  for any time. Stalls do not change the result words or their order.
- No port accepts a transfer while the logic behind it is in reset (see
  Resets).

Each input TREADY is high while the two-beat skid at its pin has room. Left
TREADY also needs a pass that still wants beats, so it is low between the
passes and while the block is idle. Right TREADY also needs run to be 1 or
the beat to belong to the stripe in progress. In pass two the left source
sends the stripe's pass-one results, W × R words in raster order.

A left beat waits in the skid until the result FIFO has room for its result
and, in pass one, until the right row that it needs is complete. A right beat
waits there until the right-row writer has a free half of the ping-pong. The
writer holds up to two complete rows, and the right stream can run two rows
ahead of the left, into the next stripe.

Two rules avoid deadlock:

- The right source must send row y without waiting for left beats of row y,
  because left beats of row y wait in the skid for that right row, and left
  TREADY stays low once the skid is full.
- The result sink must not wait for further input before it takes a result,
  because the left stream is throttled by the room in the 32-word result FIFO.


Registers
---------

Registers are 32-bit words at byte addresses on AXI4-Lite. Address bits [1:0]
are ignored. Bits not listed read 0, other addresses read 0 and ignore writes,
and BRESP and RRESP are always OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE
     - 0
   * - 0x004
     - WIDTH
     - RW
     - [10:0] pixels per row, clamped to 16 to 1280
     - 1280
   * - 0x008
     - ROWS
     - RW
     - [5:0] rows per stripe, clamped to 1 to 32
     - 32
   * - 0x00C
     - LR_MAX
     - RW
     - [11:0] consistency threshold
     - 0x010
   * - 0x010
     - LINK_MAX
     - RW
     - [11:0] connection threshold
     - 0x010
   * - 0x014
     - FIT_MAX
     - RW
     - [11:0] fit gate threshold
     - 0x008
   * - 0x018
     - STATUS
     - RO, W1C on [3]
     - [0] BUSY, [2:1] PHASE, [3] TLAST_ERR, [4] NEXT_CFG, [5] RESTART
     - 0, or RESTART 1 after a core reset with ENABLE 1
   * - 0x01C
     - PARAMS
     - RO
     - [7:0] SEG_DEPTH
     - SEG_DEPTH
   * - 0x020
     - STRIPES
     - RO
     - [31:0] stripes completed since core reset
     - 0
   * - 0x024
     - LABELS
     - RO
     - [7:0] labels allocated in the last completed pass one
     - 0
   * - 0x028
     - UNLABELED
     - RO
     - [31:0] pixels left unlabeled for want of an entry, since core reset
     - 0
   * - 0x02C
     - FILLED
     - RO
     - [31:0] pixels filled from a plane in pass two, since core reset
     - 0

.. list-table::
   :header-rows: 1

   * - STATUS field
     - Meaning
   * - BUSY
     - A stripe is in progress, from the start of its pass one until its last
       pass-two result has entered the result FIFO.
   * - PHASE
     - 0 idle, 1 pass one and its drain, 2 fold and solve, 3 pass two and its
       drain.
   * - TLAST_ERR
     - Set by any input beat with a wrong TLAST as the beat leaves its input
       skid. Cleared by writing 1.
   * - NEXT_CFG
     - The right-row writer holds a configuration copy for a stripe whose pass
       one has not started. It is set at the clk edge at which the stripe's
       first right beat leaves the input skid, and falls one cycle after that
       stripe's pass one starts, so it can read 1 together with PHASE = 1 for
       one cycle.
   * - RESTART
     - ENABLE is 1 but the streams wait for ENABLE to be written 0 and then 1
       after a core reset.

Write rules:

- WSTRB enables bytes of the RW registers. For WIDTH and ROWS, the stored
  value (zero-extended to 32 bits) is merged with the written bytes, and the
  merged value is clamped as an unsigned number. For example, writing 0x0800
  to WIDTH with all strobes set stores 1280, and writing 0 to ROWS stores 1.
- Bits of LR_MAX, LINK_MAX and FIT_MAX above bit 11 are dropped.
- A STATUS write clears TLAST_ERR when WSTRB[0] and WDATA[3] are both 1. Other
  bits of the write are ignored.
- Writes to PARAMS, the counters and unused addresses are ignored.

Counters wrap at 2^32. STATUS and the counters live in the core domain and are
read directly, because clk and axil_clk are synchronous.

The slave holds at most one write and one read in flight. AWREADY and WREADY
stay low from the acceptance of a write until its BVALID has been taken, and
ARREADY stays low until RVALID has been taken. The write address and data may
arrive in either order or together. A write lands in its register at the
axil_clk edge at which its later half is accepted, and BVALID rises at that
edge. A read returns the values as they were just before the edge at which it
is accepted.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite read and write accepted in the same cycle, different
       registers
     - Both are served independently. The order of BVALID and RVALID is free.
   * - AXI4-Lite read and write accepted in the same cycle, same register
     - Both are served. The read returns the value from before the write.
   * - Configuration write (WIDTH, ROWS, LR_MAX, LINK_MAX, FIT_MAX) during a
       stripe
     - The stripe in progress keeps its shadow configuration. The write applies
       from the first stripe whose configuration is copied after the write
       lands. The copy is made, and NEXT_CFG is set, at the clk edge at which
       that stripe's first right beat leaves the input skid for the row
       buffer. That is the edge after the beat's handshake when the writer can
       take it at once (a half free and no copy held for a stripe whose pass
       one has not started), and later otherwise. While NEXT_CFG is 1, the
       next stripe already has its copy and the write applies to the stripe
       after it.
   * - Configuration write landing at the same clk edge as the copy
     - The copy takes the values from before the write. The write applies to
       the stripe after.
   * - TLAST_ERR clear and a detected TLAST error in the same clk cycle
     - The error wins and TLAST_ERR stays 1. A wrong beat handshaken before
       the clear is detected when it leaves its skid (see TLAST), which can be
       after the clear. A clear is reliable while STATUS reads BUSY 0 and
       NEXT_CFG 0 and both inputs are idle. With NEXT_CFG 1, right beats can
       still wait in the skid for the next stripe.
   * - ENABLE written 0 during a stripe
     - The stripe in progress finishes. Right beats and the copy of any later
       stripe are discarded at once, including a first right beat accepted at
       the edge at which the write lands.
   * - Segment-table read and write of one entry in the same cycle
     - The macro read returns the old word. The read-add-write bypass supplies
       the new sum, and each moment is counted once.
   * - Previous-row port, top-neighbour read and row write
     - One read and one write share the port in each five pixels. A word that is
       needed before it has been written is forwarded from the write path.
   * - Right-row ping-pong, writer and reader
     - The writer fills the free half while the consistency check reads the
       other. A half is freed when the reader has finished its row, and a left
       beat waits in its skid for the row it needs.
   * - Read of STATUS or a counter while it changes
     - The read returns the value just before its accepting edge.
   * - ENABLE written 1 while RESTART is 1
     - No effect. RESTART stays 1 until ENABLE has been written 0.
   * - ENABLE written 0 and then 1 while the core is still in reset
     - armed is held clear through the core reset and does not see the 0.
       RESTART stays 1, and the 0 and 1 must be written again after the
       reset has ended.


Resets
------

Either reset may be asserted at any time, alone or with the other, and must
be held low for at least its minimum length. The lengths, their derivation and
what each reset clears are in the block specification, Resets. Each reset is
synchronized by two flops, and the logic of the block follows the pin by three
edges of its clock on both assertion and release.

.. list-table::
   :header-rows: 1

   * - Ports
     - During the synchronized core reset
     - After it
   * - Left and right TREADY
     - 0
     - 0 until run is 1. With ENABLE still 1, run needs ENABLE written 0 and
       then 1 (RESTART reads 1 meanwhile).
   * - Result TVALID
     - 0
     - 0 until the first result of a new stripe
   * - AXI4-Lite
     - Served as usual. STATUS and the counters read their reset values.
     - Served as usual

.. list-table::
   :header-rows: 1

   * - Ports
     - During the synchronized AXI4-Lite reset
     - After it
   * - AWREADY, WREADY, ARREADY, BVALID, RVALID
     - Low, and a transaction in flight is abandoned.
     - Registers at their reset values, with ENABLE 0. STATUS.TLAST_ERR and
       the counters live in the core domain and keep their values.
   * - Streams
     - The stripe in progress goes on and finishes. Right beats of a later
       stripe are refused, and any already taken are discarded.
     - Idle once the stripe in progress is done

Counting the edges of the reset's own clock from the first one that samples
the pin low, TREADY, AWREADY, WREADY and ARREADY are low from the third edge
on, and the logic behind them is in reset from the fourth. Result TVALID,
BVALID and RVALID are low from the fourth edge on. No port therefore accepts a
transfer in a cycle in which the logic behind it is in reset. A stream beat
accepted before the third edge is lost with the stripe. On release, the
readies can rise at the fourth edge after the pin is sampled high at the
earliest.
A request presented in the first cycle after a reset ends is legal. It waits,
as AXI requires, until the block's own reset has ended and its READY rises.


Programming sequence
--------------------

#. After both resets, write WIDTH, ROWS, LR_MAX, LINK_MAX and FIT_MAX where
   the reset values do not suit.
#. Write CTRL.ENABLE = 1.
#. Feed the right stream and the left stream, both from the first pixel of a
   stripe. Take the pass-one results from the result port.
#. Send the stripe's pass-one results back on the left stream. The block takes
   them once the solve is done. Take the pass-two results from the result
   port. The right stream may already carry the next stripe.
#. Repeat from step 3 for each stripe. STRIPES counts them.

A new configuration applies from the first stripe whose configuration is
copied after the write, and NEXT_CFG shows when that copy is made. The copy
cannot be read back, and a change of several registers can be split between
two stripes if the copy falls between the writes. To place a change on a
known stripe, hold the right source at the stripe boundary (before the
stripe's first right beat is sent), finish every write of the change (BVALID
taken), and then release the source. Writing while the right source runs is
safe only for a single register, checked against NEXT_CFG before and after.

To stop, write ENABLE = 0 and feed the stripe in progress to its end. BUSY
falls when it is done. No stripe starts after the write of ENABLE = 0 has
landed, even one whose configuration copy was already held. To start again, write ENABLE = 1 and restart both
sources at the first pixel of a stripe.

After a core reset alone, the stripe that was in progress is lost, and so are
the results still in the result FIFO, including the tail of a stripe that is
already done and counted in STRIPES. Read STATUS. When RESTART is 1, write
ENABLE = 0 and then ENABLE = 1. Then restart both sources at the first pixel
of the first stripe whose last result was not taken.

A source restarts at a stripe's first pixel from its own reset. AXI4-Stream
lets a source withdraw a beat on offer only in its reset, and after a stop or
a core reset the block refuses the beat that was on offer.

After an AXI4-Lite reset alone, the registers hold their reset values and
ENABLE is 0. Feed the stripe in progress to its end, rewrite the
configuration, write ENABLE = 1 and restart both sources at the first pixel of
the next stripe.
