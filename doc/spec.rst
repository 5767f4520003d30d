Flandreau-DRU block specification
==================================

``dru`` is the disparity refinement unit of the stereo depth processor. It
takes the left and right disparity maps of the stereo matcher, removes the
left pixels that fail a left-right consistency check, and fills invalid pixels
from planes fitted to the connected segments around them. It is one flat ASAP7
block clocked at 1.0 GHz, with seven SRAM macros and about 50,000 placed cells.

The block works on stripes of up to 32 rows, and each stripe passes through it
twice:

- Pass one checks each left pixel against the buffered right row, labels the
  connected segments of the surviving pixels and accumulates each segment's
  plane-fit moments in the segment table.
- Between the passes, a sequential solver folds equivalent segments together
  and solves a plane for every segment that remains.
- Pass two reads the stripe back and replaces each invalid pixel with the
  plane of its segment, rounded and clamped.

Data moves on three 32-bit AXI4-Stream ports, with configuration and status on
AXI4-Lite. The pins, stream words and registers are specified in the
interface specification (Flandreau-DRU ports and registers). The rules below
that define a result are bit exact. The reference model and the RTL implement
them as written, and the testbench compares each result word with the model.

::

   right --> skid --> right-row writer --> right row A, B
                                                 |
   left ---> skid --> consistency check <--------+
                             |
                     labeler, equivalence table <--> previous row
                         |            |
                         |         moments --> segment table <--> fold, solver
                         |                          |
                         |                        planes
                         v                          v
                    result FIFO <---------- plane evaluator <--- left, pass two
                         |
                       result


Rates and cycle budget
----------------------

The product serves four stereo pairs at 1280 × 800 and 60 fps through this one
instance, which is 4 × 1280 × 800 × 60 = 245.8 Mpixel/s. We target at most 2.2
cycles a pixel over a full-width stripe with a full segment table, or 454.5
Mpixel/s at 1.0 GHz, which is 1.85 times the rate the product needs.

A full stripe holds 1280 × 32 = 40,960 pixels, and 2.2 cycles a pixel allows
90,112 cycles a stripe. Both passes take one pixel a cycle, except that pass
one loses five cycles at the start of every second row from row 2 on, 75
cycles a full stripe. Right row y+2 can only be written into the half that row
y frees, a few cycles after row y's last left pixel has read it, and loading a
row takes W cycles. Together the passes cost 81,995 cycles and leave 8,117
cycles for the fold, the solve and the turnarounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pass one, 40,960 pixels, 15 rows waiting 5 cycles
     - 41,035
   * - Pass two, 40,960 pixels
     - 40,960
   * - Fold, 128 labels at two reads and one write each
     - about 270
   * - Solve, 128 roots at 36 cycles
     - 4,608
   * - Pipeline drains and phase changes
     - about 300
   * - Planned stripe period
     - about 87,200
   * - Target
     - 90,112

The planned period is 2.13 cycles a pixel, 3% under the target. The fold and
the solve together must finish within 5,500 cycles for 128 roots, which keeps
2,617 cycles for the turnarounds. The budget holds only if the first right rows
of the next stripe are loaded during pass two (see Flow control) and the next
pass one can start at once.

The table above is the plan at a depth of 128. At the chosen depth of 64 the
fold and the solve take about half as long.

The testbench reports the stripe period as ``FIGURE stripe_cycles N``. It is
counted from the first pass-one input beat of a full-width stripe with a full
segment table to the first pass-one input beat of the next stripe, with the
sources and the sink never stalling. Sign-off holds it to at most 90,112. The
workload run measured 84,426 cycles (2.06 cycles a pixel) at SEG_DEPTH = 64 in
RTL simulation, with all 64 labels roots and each solved as a full plane, which
is the longest solve the table allows.


Formats
-------

Disparities are unsigned 8.4 fixed point in 12 bits, and one code is 1/16 of a
pixel. Code 0xFFF marks an invalid pixel, and valid values run from 0x000 to
0xFFE (4094).

A stripe has R rows of W pixels, with W from 16 to 1280 and R from 1 to 32,
taken from the WIDTH and ROWS registers. Inside a stripe, x runs from 0 to W−1
and y from 0 to R−1. Each stream carries one pixel a beat in raster order.
Full-size figures in this document assume W = 1280 and R = 32.

Labels are 7 bits wide whatever the table depth. The depth is the parameter
SEG_DEPTH, from 64 to 128, and its default is 64. The first synthesis gave
53,188 cells at 128, 50,879 at 96 and 47,718 at 64 (macros included). Scan,
the clock tree and hold repair add several thousand cells to the placed count,
so 64 comes nearest the planned 50,000 placed cells. A smaller table leaves
more pixels unlabeled at the same cycle count.


Pass one
--------

Consistency check
~~~~~~~~~~~~~~~~~

Left pixel (x, y) with disparity dL is checked against right row y, held as
dR[0..W−1] in the ping-pong buffer::

   xR      = x - ((dL + 8) >> 4)          dL unsigned 12 bits, sum in 13 bits
   survive = dL != 0xFFF  and  xR >= 0  and  dR[xR] != 0xFFF
             and  abs(dL - dR[xR]) <= LR_MAX
   dc      = survive ? dL : 0xFFF

dc is the checked disparity, and all later steps work on it.

Labeling
~~~~~~~~

Labeling runs in raster order with 4-connectivity. The left neighbour of
(x, y) is (x−1, y) for x > 0 and the top neighbour is (x, y−1) for y > 0. Rows
of an earlier stripe are not neighbours. Each pixel stores dc, a 7-bit label
field and a label valid bit (lv), and a neighbour n holds a label when it
survived and its lv is set. A surviving pixel connects to n when::

   connect(n) = n exists  and  n.dc != 0xFFF  and  n.lv
                and  abs(dc - n.dc) <= LINK_MAX

The equivalence table eqv[0..SEG_DEPTH−1] is reset to identity at the start of
every stripe, and the allocation counter next_free is reset to 0. With rl the
left neighbour's label and rt = eqv[top label], the current root of the top
neighbour, a surviving pixel is labeled as follows.

.. list-table::
   :header-rows: 1

   * - Left connects
     - Top connects
     - Label
     - Also
   * - yes
     - yes
     - min(rl, rt)
     - merge max(rl, rt) into min(rl, rt) when they differ
   * - yes
     - no
     - rl
     -
   * - no
     - yes
     - rt
     -
   * - no
     - no
     - next_free
     - allocate and increment next_free, or leave the pixel unlabeled when
       next_free = SEG_DEPTH

A labeled pixel stores lv = 1 and its label. A surviving pixel left unlabeled
by a full table stores lv = 0 and label field 0 and counts once in UNLABELED.
Because it holds no label it cannot connect. It therefore hands no stale root
to a later pixel and causes no merge.

A merge of hi into lo rewrites every entry e < next_free with eqv[e] = hi to lo.
The table therefore stays flat. Each entry names its root directly, and a
root is the smallest label of its set. The left neighbour's label is always a
root, and the top neighbour needs a single lookup.

The labeler's one-cycle loop cannot be pipelined. The label choice and any
allocation settle within one cycle because the next pixel's left neighbour is
this pixel. The merge is written into the table in the cycle after the
decision, while the next pixel's lookup is already under way. That lookup
compares its result with the pending merge and takes lo where it reads hi. Only
one merge is ever pending. An entry allocated in the cycle of a merge write is
masked out of the compare, and the allocation's own write wins.

Fill labels
~~~~~~~~~~~

A pixel that fails the check carries a fill label so that pass two can find a
plane for it:

- If a pixel to its left in the same row survived with a label (lv = 1), it
  takes the label field of the nearest such pixel as stored, not looked up
  again, with lv = 1.
- Otherwise, if y > 0 and the top neighbour has lv = 1, it takes the top
  neighbour's label field as stored, with lv = 1. The top neighbour may itself
  carry a fill label.
- Otherwise lv = 0 and the label field is 0.

The fill label is resolved to its root only in pass two.

Fit gate
~~~~~~~~

A labeled pixel that fails the smoothness gate keeps its label but stays out
of the plane fit. Here labeled means that the pixel survived and took a label
in the step above::

   in_fit = labeled
            and (x == 0  or  left.dc == 0xFFF  or  abs(dc - left.dc) <= FIT_MAX)
            and (y == 0  or  top.dc  == 0xFFF  or  abs(dc - top.dc)  <= FIT_MAX)

Moment sums
~~~~~~~~~~~

Each segment entry holds nine exact unsigned sums of m = (1, x, y, dc, x², y²,
xy, x·dc, y·dc) over the pixels in its fit. The widths follow from the worst
case of one segment covering a full stripe at dc = 4094.

.. list-table::
   :header-rows: 1

   * - Sum
     - Worst case
     - Bound
     - Bits
   * - N
     - 1280 × 32
     - 40,960
     - 16
   * - Σx
     - 32 × (0 + 1 + … + 1279)
     - 26,193,920
     - 25
   * - Σy
     - 1280 × (0 + 1 + … + 31)
     - 634,880
     - 20
   * - Σd
     - 40,960 × 4094
     - 167,690,240
     - 28
   * - Σx²
     - 32 × (0² + … + 1279²)
     - 2.234e10
     - 35
   * - Σy²
     - 1280 × (0² + … + 31²)
     - 13,332,480
     - 24
   * - Σxy
     - (0 + … + 1279) × (0 + … + 31)
     - 406,005,760
     - 29
   * - Σxd
     - 4094 × Σx
     - 1.072e11
     - 37
   * - Σyd
     - 4094 × Σy
     - 2,599,198,720
     - 32

The sums take 246 of the 256 bits that the four 64-bit quarters give an entry.

Segment table
~~~~~~~~~~~~~

An entry is 256 bits, and quarter q (bits 64q+63 to 64q) lives in
segment-table macro q.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Width
   * - N
     - [15:0]
     - 16
   * - Σx
     - [40:16]
     - 25
   * - Σy
     - [60:41]
     - 20
   * - Σd
     - [88:61]
     - 28
   * - Σx²
     - [123:89]
     - 35
   * - Σy²
     - [147:124]
     - 24
   * - Σxy
     - [176:148]
     - 29
   * - Σxd
     - [213:177]
     - 37
   * - Σyd
     - [245:214]
     - 32
   * - unused, written 0
     - [254:246]
     - 9
   * - plane valid
     - [255]
     - 1

After the solve, a root's plane is written over the low bits through the write
mask. Only these 76 bits are written:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - a
     - [23:0]
     - s7.16, 24-bit two's complement
   * - b
     - [47:24]
     - s7.16
   * - c
     - [74:48]
     - s18.8, 27-bit two's complement
   * - plane valid
     - [255]
     - 1

In pass one, each labeled pixel updates its label's entry:

- The pixel that allocates a label writes all 256 bits, with its moments when
  it is in the fit and zero otherwise, and plane valid 0. The table needs no
  clearing between stripes because of this write.
- Any other labeled pixel in the fit adds its moments field by field.
- Other pixels leave the table alone.

The update is a read-add-write at one pixel a cycle. The read port is
addressed in cycle t, the macro word is registered at the end of cycle t+1,
the sum is formed in cycle t+2, and the write port writes it in cycle t+3. The
macro's access time and the adder thus fall in different cycles. A read and a
write of one entry in the same cycle return the old word, so the writes of the
three previous pixels are still missing from the registered word. A
three-deep 256-bit bypass supplies them, the newest first, and treats an
allocation in flight as a full overwrite.


Between the passes
------------------

Fold
~~~~

Let A be next_free at the end of pass one (reported in LABELS). The fold sweeps
the labels once::

   for e = 0 .. A-1:
       r = eqv[e]
       if r != e:  entry[r] += entry[e]        all nine sums

One sweep is exact because the table is flat. eqv[e] already names the final
root of e, and a root is not a source. Each non-root entry is added once,
directly into its root, and no partial sum has to move twice. Entries at or
above A belong to earlier stripes and are not read by the fold or the solve.
Each label takes two reads and one write, about 270 cycles for 128 labels.
Consecutive labels with the same root write and read the same entry. A label
issued two cycles after another with the same root takes that label's sum
instead of the root's word, and one that would issue three cycles after it
waits a cycle. A label issues at most every other cycle and the sweep passes
a root in one cycle, so two labels of one root with no root or one root
between them issue two cycles apart and use the bypass. With two roots
between them the later label reaches issue three cycles after the first and
waits one cycle. With three or more it issues four or more cycles after the
first and reads the root's written word. Two labels never issue one cycle
apart. The label's own word is
registered as it leaves the macro, and its sum is formed in the write cycle,
so the macro's access time and the 37-bit adder fall in different cycles.

Solve
~~~~~

Each root (e < A with eqv[e] = e) is solved from its folded sums by Cramer's
rule on the normal equations. It uses the cofactors of the symmetric matrix
[Σx² Σxy Σx; Σxy Σy² Σy; Σx Σy N] against [Σxd Σyd Σd], with the sums written
Sx for Σx, Sxx for Σx² and so on::

   C11 = Syy*N   - Sy*Sy       C12 = Sx*Sy   - Sxy*N      C13 = Sxy*Sy - Syy*Sx
   C22 = Sxx*N   - Sx*Sx       C23 = Sxy*Sx  - Sxx*Sy     C33 = Sxx*Syy - Sxy*Sxy
   det = Sxx*C11 + Sxy*C12 + Sx*C13
   DA  = Sxd*C11 + Syd*C12 + Sd*C13
   DB  = Sxd*C12 + Syd*C22 + Sd*C23
   DC  = Sxd*C13 + Syd*C23 + Sd*C33

.. list-table::
   :header-rows: 1

   * - Case
     - a
     - b
     - c
     - Plane valid
   * - N = 0
     - 0
     - 0
     - 0
     - 0
   * - N = 1 or 2, or det = 0
     - 0
     - 0
     - floor(Σd × 256 / N)
     - 1
   * - Otherwise
     - sat24(trunc(DA × 2^16 / det))
     - sat24(trunc(DB × 2^16 / det))
     - sat27(trunc(DC × 2^8 / det))
     - 1

All arithmetic is exact. trunc divides with rounding toward zero. The matrix is
a Gram matrix and det cannot be negative. The dividers therefore see only
det > 0, while the numerators are signed. sat24 clamps to [−2^23, 2^23−1]
and sat27 to [−2^26, 2^26−1].

The plane is in disparity codes. a and b are the slopes per pixel and per row
in s7.16 and cover ±128 codes with a step of 2^−16. c is the value at
(0, 0) in s18.8.

The widths below bound each quantity at full size. A cofactor is bounded by the
larger of its two non-negative products, and a three-term sum by the sum of the
magnitudes of its terms.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Signed bits
   * - C11, C12, C13
     - 5.5e11, 1.7e13, 3.5e14
     - 40, 45, 50
   * - C22, C23, C33
     - 9.2e14, 1.4e16, 3.0e17
     - 51, 55, 60
   * - det, before cancellation
     - 2.8e22
     - 76
   * - DA, DB, DC
     - 1.6e23, 6.5e24, 1.2e26
     - 79, 84, 88
   * - DA × 2^16, DB × 2^16, DC × 2^8
     -
     - 95, 100, 96

Every one of the 24 products is a moment sum of at most 37 unsigned bits
times a sum or cofactor of at most 60 signed bits, and every result fits in
90 bits. The multiplier is therefore a 37 × 60 bit radix-4 Booth array whose
carry-save output is taken modulo 2^90, rather than the 64 × 64 unit of the
plan. We carry the determinant in 80 bits and the numerators in 90 bits, which
leaves guard bits above these bounds. The dividers take signed dividends of up
to 100 bits.

A plane costs 24 products: twelve for the cofactors, three for the determinant
and nine for the numerators. The multiplier issues one product a cycle, and
three radix-2 dividers (a, b and c, 28 steps each, sharing one divisor
register) work on the previous root in the meantime. A divider that finds its
quotient outside the field returns the clamp value. A root takes 36 cycles,
which gives 4,769 cycles for 128 roots including the fold, and about half that
at the chosen depth of 64. The plane and its valid bit
are written back into the root's entry through the write mask.


Pass two
--------

The left stream returns the pass-one result words of the stripe. For each word
w at (x, y), with d = w[11:0], lv = w[19] and l = w[18:12]::

   if d != 0xFFF:
       result d, filled 0
   else if lv and l < A and entry[eqv[l]].plane_valid:
       v = a*x + b*y + c*256                       exact, in units of 2^-16 code
       q = (v >= 0) ? (v + 2^15) >> 16 : -((-v + 2^15) >> 16)
       result clamp(q, 0, 0xFFE), filled 1
   else:
       result 0xFFF, filled 0

q is rounded to nearest with ties away from zero. v fits in 37 signed bits,
because a·x needs 35 and c·256 needs 35. Each filled pixel counts once in
FILLED. The equivalence table and the planes of a stripe stay in place until
the next stripe's pass one starts.


Flow control
------------

The pipelines run free, with a valid bit on each stage, and are not stalled
from downstream:

- Each stream input is registered in a two-beat skid at its pin before any
  logic. The TREADYs and the result TDATA, TVALID and TLAST come straight from
  flops. Each input TREADY is high while its skid has room (left: in a pass
  that still needs beats, right: while run is 1 or the beat belongs to the
  stripe in progress).
- Results go through a 32-word FIFO built from flops. Each left beat makes
  one result in either pass. A left beat therefore leaves the skid for the
  pipeline only while the FIFO has room for every beat already in flight. The
  credit loop (skid, pipeline, FIFO and result handshake) must stay shorter
  than 32 beats. A sink that does not stall then does not slow the left
  stream.
- The right stream runs ahead through the ping-pong. The right-row writer fills
  the free half five pixels a word, while the consistency check reads the other
  half. A half is freed when the last left pixel of its row has read it.
- The writer can hold two complete rows. With back-to-back stripes it loads
  rows 0 and 1 of the next stripe during the solve and pass two, and the next
  pass one loses no cycles waiting for them.
- In pass one, a left beat waits in the skid until the right row that it
  needs is complete. xR depends on the data and can reach any pixel of the
  row up to x, and the whole row must be in. If the left source starts before
  the right row is in, the first stripe after idle counts that wait, up to
  one row load, in its period, which stays within the target.
- Left TREADY is low between the passes.

The right-row read address is word xR / 5, formed by the constant multiply
(xR × 1639) >> 13, which is exact for xR < 1280. The remainder selects the lane
a cycle later, from the macro output.


Stripe sequence and configuration
---------------------------------

A stripe runs through these phases, which STATUS reports in PHASE and BUSY:

#. Idle. Pass one starts when run is 1 and the right-row writer holds a
   configuration copy for the next stripe.
#. Pass one, W × R left beats, then the drain of its pipeline.
#. Fold and solve.
#. Pass two, W × R left beats, then the drain of the evaluator.
#. Done. The stripe is done, and STRIPES counts it, once its last pass-two
   result has entered the result FIFO. The block returns to idle.

The right-row writer copies the live WIDTH, ROWS, LR_MAX, LINK_MAX and FIT_MAX
when it takes the first right beat of a stripe from the input skid into the
row buffer. That copy frames the stripe's right rows and becomes the stripe's
shadow configuration when its pass one starts. The prefetched rows and the
passes that use them then agree on the width. The beat can wait in the skid
for up to a row after its handshake at the port, while both halves of the
ping-pong are full, and much longer for short stripes, where the first beat of
a stripe two ahead waits until the next stripe's pass one has started. The copy
point is therefore shown by STATUS.NEXT_CFG. The copy is made, and NEXT_CFG
is set, at the clk edge at which the stripe's first right beat leaves the
skid. That is the edge after the beat's handshake when the writer can take it
at once (a half free and no copy held for a stripe whose pass one has not
started). NEXT_CFG reads 1 while the writer holds a copy for a stripe whose
pass one has not started. A register write that lands before NEXT_CFG
rises applies to that stripe, and one that lands later applies to the stripe
after. A write completed before the stripe's first right beat is sent always
applies to it.

A new stripe starts only while run is 1::

   run     = CTRL.ENABLE and armed
   armed   : cleared by a core reset, set in any cycle in which the core sees ENABLE = 0
   RESTART = CTRL.ENABLE and not armed

After a core reset with ENABLE still 1, the stream TREADYs therefore stay low
until software writes ENABLE to 0 and then to 1, and STATUS.RESTART reads 1
meanwhile. The prefetched right row was lost in the reset, and without this
rule the block would restart by itself and pair left row y with right row y+1.

When run falls, the stripe in progress, if any, finishes normally with its
shadow configuration, and right beats of that stripe are still taken. Right
data and the configuration copy of any later stripe are discarded at once, and
no right beat of a later stripe is taken while run is 0. Both sources must
restart at a stripe's first pixel after ENABLE is set again.


Resets
------

There are two resets, both active low. rst_n resets the core on clk and
axil_rst_n resets the AXI4-Lite slave and the register file on axil_clk. Each
may be asserted asynchronously at any time, alone or with the other. Each
passes a two-flop synchronizer (dru_reset_sync) in its own domain and acts
synchronously inside. All flops have a synchronous reset, because the scan
flops have no asynchronous one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - rst_n alone
     - Pipeline valid bits, skids, equivalence table, allocation counter,
       bypass, right-row ping-pong state and configuration copy,
       previous-row state, result FIFO, phase, STATUS, counters and armed.
       The stream TREADYs are low.
     - The register file. ENABLE keeps its value.
   * - axil_rst_n alone
     - The register file returns to its reset values, with ENABLE 0, and the
       AXI4-Lite handshakes go idle.
     - The core. The stripe in progress finishes with its shadow
       configuration. The prefetched right row and its copy are not touched
       by the reset, but are discarded because run falls.
   * - Both
     - All of the above. After release ENABLE is 0, armed sets at once and
       RESTART reads 0.
     -

A core reset loses the results still in the result FIFO, including the tail
of a stripe that is already done and counted in STRIPES. The sources then
restart at the first pixel of the first stripe whose last result was not
taken.

SRAM contents are not cleared. The reset clears the state that makes them
readable instead (the ping-pong flags, the allocation counter and the
previous-row write position), and the allocating write of each label replaces a
stale segment entry before it can be read.

The minimum lengths are 16 clk cycles of rst_n low and 8 axil_clk cycles of
axil_rst_n low, 16 ns each. The core reset needs at most six clk edges:

.. list-table::
   :header-rows: 1

   * - Step
     - clk edges
   * - Synchronizer asserts rst_early, the first stage may resolve an edge
       late, and the port readies fall
     - up to 3
   * - rst follows rst_early by one flop, so the logic behind the ports
       enters reset after the readies are low
     - 1
   * - Clock gates open, because each bank enable includes rst
     - 1
   * - Synchronous clear of valid bits, pointers, tables and flags
     - 1

Pipelines are cleared by resetting their valid bits rather than by draining,
so one clear edge is enough whatever their depth, and the equivalence table
returns to identity on the same edge. Of the 16 cycles, six are needed and
ten are spare. The AXI4-Lite reset needs three axil_clk edges in the
synchronizer, one for the delayed copy and one to clear the register file,
whose clock is not gated, and the core sees ENABLE = 0 on the next clk edge.
That fits in six of the eight axil_clk cycles.

No port accepts a transfer while the logic behind it is in reset, and the
port-level behaviour is given in the interface specification, Resets. Because
the handshake outputs come from flops, they must already be low in the first
cycle of the synchronized reset, one cycle before a flop cleared by that reset
would fall.


Minimum width
-------------

The previous-row macro has a single port and holds five pixels a word. It
needs one read and one write in each five pixels. The read of the top
neighbours is scheduled one word ahead of use, and row y+1 reads word k about
W − 9 pixels after row y has labeled the last pixel of that word. The write of
the word waits for the pipeline and for the port's write slot, and in narrow
rows the read comes first. Words still waiting to be written are therefore
forwarded to the top-neighbour path. The forwarding covers the word being
assembled and the one waiting for the port, which is enough from a width of 16
pixels. WIDTH is clamped to at least 16, and the testbench runs at that width
over several rows with links and merges through the row above.


Clocks and modes
----------------

clk runs at 1.0 GHz. axil_clk runs at 500 MHz, divided by two outside the block
from the same source with rising edges aligned. It is synchronous to clk.
There is no asynchronous clock. Paths between the two domains are timed as
synchronous paths over the closest pair of edges, one clk period, and only the
resets pass synchronizers. The integration notes give the skew allowed between
the two clock pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - axil_clk
     - scan_en
   * - func
     - 1.0 ns
     - 2.0 ns
     - 0
   * - shift
     - 5.0 ns
     - 5.0 ns
     - 1

Setup is timed at SS (0.63 V, 100 °C) with 5% OCV and hold at both SS and FF.
The uncertainty is 30 ps for setup and 10 ps for hold on both clocks.

The I/O budgets leave the following time inside the block. The 5% derate is
applied to the internal part of the path.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Setup uncertainty
     - Left inside
     - After derate
   * - Stream input to its skid flop
     - 1,000 ps
     - 400 ps
     - 30 ps
     - 570 ps
     - about 540 ps
   * - Flop to stream output, TREADY included
     - 1,000 ps
     - 450 ps
     - 30 ps
     - 520 ps
     - about 495 ps
   * - AXI4-Lite, each way
     - 2,000 ps
     - 1,000 ps
     - 30 ps
     - 970 ps
     - about 920 ps
   * - scan_in or scan_out in shift
     - 5,000 ps
     - 2,000 ps
     - 30 ps
     - 2,970 ps
     - about 2,830 ps

About 540 ps covers an input buffer and a short wire, provided each stream
input is registered within about 20 um of its pin. Each stream output comes
from a flop beside its pin. Every port delay counts from the clock arrival at
the register nearest the mean arrival, so the clock latency inside the block
does not come out of these budgets. Input hold is checked with zero outside
delay from that arrival. The integration notes give the reference arrivals.


Clock gating
------------

Clock-gate wrappers (dru_clock_gate, an ICG with SE on scan_en) cover each bank
that a phase leaves idle. A gate stays enabled while its phase is active,
while any stage of its bank still holds a valid beat, and while the
synchronized reset is asserted. Pipeline tails therefore drain across a phase
change, and the reset reaches banks that are idle in the current phase.

.. list-table::
   :header-rows: 1

   * - Bank clock
     - Units
     - Enable
     - Closed in
   * - clk_pass1
     - Consistency check, labeler and equivalence table, previous-row port,
       moments read-add-write
     - phase is pass one, or busy_pass1, or busy_moments, or rst
     - idle, fold and solve, pass two
   * - clk_solve
     - Fold and solver
     - phase is fold and solve, or busy_solve, or rst
     - idle, pass one, pass two
   * - clk_pass2
     - Pass-two evaluator
     - phase is pass two, or busy_pass2, or rst
     - idle, pass one, fold and solve
   * - clk_rwr
     - Right-row writer
     - busy_rwr (a row or stripe being loaded, or beats in flight), or
       right_valid from the skid, or rst
     - every cycle in which no right row is being loaded

A gate must be closed in every cycle of a phase in which its bank is idle and
no stage of the bank holds a valid beat, and open in every cycle in which the
bank's phase is active or one of its stages holds a valid beat. The reset and
scan_en terms are outside this rule. The right-row writer may keep its clock
while it waits, part-way through a stripe, for a free row half.

The control unit, the register file, the skids, the result FIFO and the
segment-table port multiplexer run on the free clock. A bank's busy output is
computed from its own flops, and all signals between banks are flop outputs.
Each macro wrapper also gates the macro clock pin with its enables, and an
idle macro sees no clock edges.


Memories
--------

Each macro sits behind a wrapper. We use our own behavioural models wherever
the kit's model does not match its LEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro and wrapper
     - Size (um)
     - Use
   * - Right row A, B
     - fakeram_256x64, dru_sram_256x64
     - 16.72 × 42.0
     - Ping-pong right row
   * - Previous row
     - fakeram_256x128, dru_sram_256x128
     - 16.72 × 84.0
     - Checked disparity and label state of the row above
   * - Segment table 0 to 3
     - fakeregfile_128x64, dru_sram_128x64_2p
     - 8.36 × 33.6
     - One 64-bit quarter of each 256-bit entry, with write mask

Word layouts:

- Right row. Word k holds pixels 5k to 5k+4, pixel 5k+i in bits [12i+11:12i].
  Bits [63:60] are written 0. The 256 words cover 1,280 pixels.
- Previous row. Word k holds pixels 5k to 5k+4 in 20-bit lanes, pixel 5k+i in
  bits [20i+19:20i]. A lane holds dc in [11:0], the label field in [18:12] and
  lv in [19], the same order as the low 20 bits of the pass-one result word.
  The lanes use 100 of the 128 bits, and bits [127:100] are written 0.
- Segment table. Quarter q of an entry is word e of macro q, with the entry
  layout and plane overlay of Segment table above.

The single-port wrappers return a read word in the next cycle and hold it until
the next access. The two-port wrapper returns the old word when a read and a
write of one address fall in the same cycle. The kit's macro Liberty is
characterised at the typical corner only. Macro timing arcs at SS and FF, and
all macro power figures, are therefore estimates.


Size estimate
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
   * - Equivalence table and labeler
     - 1,100
     - 6,000
   * - Moments and segment-table read-add-write
     - 1,300
     - 7,000
   * - Solver (multiplier, three dividers, operands)
     - 1,800
     - 14,000
   * - Pass-two evaluator
     - 300
     - 3,000
   * - Consistency check and right-row pack
     - 400
     - 2,500
   * - Previous-row port
     - 400
     - 1,500
   * - Stream skids and result FIFO
     - 1,300
     - 4,000
   * - AXI4-Lite, control and status
     - 700
     - 3,000
   * - Total
     - 7,300
     - 41,000

Scan, the clock tree and repair bring this to about 50,000 placed cells.
SEG_DEPTH moves the size most, through the equivalence table and its
comparators. These figures are estimates until the first synthesis.


Floorplan
---------

The outline is a rectangle of about 2:1 with its long side south, sized at RTL
freeze for 54% utilization, counting macros. Our estimate uses 0.36 um² for a
scan flop and about 0.08 um² for the average other cell (a NAND2x1 is
0.087 um²). The 7,300 flops then take about 2,700 um² and the other 42,700
cells about 3,400 um². With 3,933 um² of macros, that is about 10,000 um², or
18,600 um² at 54%. We started from a die of 200 × 100 um. At RTL freeze the
outline was sized from run 06, the first layout of the frozen RTL, whose
standard cells, taps and macros took 11,687 um² after global routing
(detailed routing adds no cells). At 54% and about 2:1 that gives a core of
208.44 × 103.68 um inside a 2.16 um margin, and a die of 212.76 × 108.00 um
(22,978 um²). Both die sides are multiples of 1.08 um, four rows and twenty
sites.

All seven macros stand against the north edge in data-flow order from west to
east: right row A over B, previous row, segment table 0 over 2 and segment table
1 over 3. The macro pins lie on one vertical edge on M4, and each macro faces
its logic with R0 or MY. Segment tables 0 and 2 (MY) and 1 and 3 (R0) face a
shared channel that holds the 256-bit read-add-write and its bypass. The solver and
the register file take the east end, near the AXI4-Lite pins. The tallest
macros reach 84 um down a 100 um outline, and the logic lies in the channels
between the macro columns and in the strip along the south edge.

::

                                 north (no pins)
   +------------------------------------------------------------------------+
   | RROW A |         | PREV |          | SEG0 |          | SEG1 |           |
   |  MY    |  check, |  MY  | labeler, |  MY  |  read-   |  R0  |  solver   |
   |--------|  right  |      | equiv    |------|  add-    |------|           |
   | RROW B |  pack   |      | table    | SEG2 |  write,  | SEG3 |           |
   |  MY    |         |      |          |  MY  |  bypass  |  R0  |           |
   +--------+         +------+          +------+          +------+           |
   |   input skids      moments     evaluator, FIFO            AXI4-Lite    |
   +------------------------------------------------------------------------+
      left       right       result                        AXI4-Lite
                                 south (all streams)

The streams and the AXI4-Lite port sit on the south edge, in the order of the
fabric below the block (left, right, result, AXI4-Lite), each bus LSB first
from west to east. Clocks, resets and scan sit on the west edge in the strip
below the right-row macros. The north and east edges carry no signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - Left stream (TDATA 32, TVALID, TREADY, TLAST)
     - 35
   * - South
     - Right stream
     - 35
   * - South
     - Result stream
     - 35
   * - South
     - AXI4-Lite (addresses 2 × 12, data 2 × 32, WSTRB 4, responses 2 × 2,
       ten handshake signals)
     - 106
   * - West
     - clk, axil_clk, rst_n, axil_rst_n, scan_en, scan_in 8, scan_out 8
     - 21

That is 211 pins on the south edge, one every 0.95 um on average, and 21 on
the west edge. Pin density is no constraint at that pitch. The cost is length,
because all interfaces sit on one edge and the stream and control paths run
long.

Signals route on M2 to M7, and power uses M8 and M9.


Power grid
----------

Cell rails run on M1 and M2, as the kit's cells need. The mesh is M8
(horizontal) and M9 (vertical) straps, 1.6 um wide with a pair of rails every
5.4 um, which leaves the kit's 1 um wide-metal spacing between straps. Neither
layer carries signals. At a 10.8 um pitch the first layout read 3.09% of VSS
drop at the west-end macros. The plan
had M9 reach the rails by via stacks alone, with no straps on M3 to M7. On the
first layout that grid was not connected, because a stack from the 18 nm M2
rails cannot place its M5 to M6 cut under the kit's via rules, and the stacks
also blocked the vertical tracks under every M9 strap. The rails therefore rise
through narrow straps: M5 (0.12 um at 5.4 um), M6 (0.288 um at 5.4 um) and M7
(0.544 um at 10.8 um), a pair of each rail in every pitch. The M5 straps cross the macros and land on their M4 supply bars.

.. list-table::
   :header-rows: 1

   * - Source
     - Power
     - Area
     - Density
   * - Logic and clock, typical corner (estimate)
     - 15 mW
     -
     -
   * - Macros, 2 × 3 + 5 + 4 × 4 mW as stated for IR analysis
     - 27 mW
     -
     -
   * - Whole block, 200 × 100 um
     - 42 mW
     - 0.020 mm²
     - 2.1 W/mm²
   * - Segment-table macros alone
     - 16 mW
     - 1,124 um²
     - 14 W/mm²

The static IR drop must stay within 3% per rail. With a single feed point per
bump at a 50 um pitch we estimate about 3.5% at the average density and about
twice that beside the segment-table cluster. The grid is therefore fed as
follows:

- a bump array of each rail at a 50 um pitch, staggered between VDD and VSS,
- each bump a 16 um pad, modelled as feed points on every M9 strap of its rail
  beneath the pad,
- one bump of each rail over the segment-table cluster,
- denser straps over the macro row.

The integration notes state the same bump plan for the chip.

The kit's macro Liberty, which is typical only, charges 1.345 pJ on each edge
of a macro clock pin whatever the enables. That is 2.7 mW a pin at 1 GHz,
and 30 mW for the eleven pins if they ran free, which is why the wrappers gate
them. The first placed power run is planned to show how sign-off combines this
charge with the stated macro power, and the grid is sized for the sum.


Clock tree and scan
-------------------

The clk tree starts at the west pin, and the macro clock pins hang on the
register tree rather than on a tree of their own. Each macro's clock gate is
an ICGx8DC, since a macro clock pin loads about 25 fF. A BUFx12f beside each
clock pin drives the wire to the roots of the tree. The tree builder delays
clk's ungated branch to match the gated ones, and axil_clk has no gate, so
after the tree a chain of BUFx16f behind the axil_clk pin buffer brings its
mean register arrival within half a stage of clk's at SS. Without it, every
path from axil_clk to clk needed about 200 ps of hold delay (run 05). A
register that the tree builder leaves on a net feeding leaf buffers is moved
to the nearest leaf.

Scan uses eight chains of about 1,000 flops, balanced within one flop and
stitched in placement order, with scan_in and scan_out on the west edge. A
chain that changes clock does so through a lockup latch, and no chain ends on
the first stage of a synchronizer. The kit's scan flop has only a QN output, so
the chains invert, and the shift test expects the inverted pattern.


Vt plan
-------

Synthesis and repair use RVT first. Flops and clock buffers are RVT, and LVT
and SLVT are allowed where timing needs them. A Vt stage on a copy of the
routed database then moves cells only between Vt twins, which share their
footprints, so the routing stays as it is:

- every LVT and SLVT logic cell moves to RVT, the ones with the most setup
  slack at SS first, as long as the worst path through it keeps 20 ps of
  setup slack,
- the driver of a net over the slew limit at any corner moves to SLVT.

Hold that is left below 10 ps after that is raised by a routing ECO on the
same copy. An RVT buffer (BUFx2) goes in front of each such data pin, only the
new buffers are legalized, and the router connects the touched nets again.
The 10 ps leave room for the chip's flat timing, which reads hold inside a
block a few ps worse than the block alone. The
clock tree keeps its cells, so it stays RVT and its skew does not change.
The copy is then extracted, streamed and signed off, and it is the database
that is handed over.

Each run from the first placement reports the shares of SLVT and RVT among standard cells, with fill, tap and
decap cells left out. On the recovered database, SLVT must be at most 35% of
cells and RVT at least 30%. The SLVT cap comes from the product's standby
budget.


RTL freeze
----------

The RTL was frozen at commit a737f6a. The first routed layout (run 03) and the
placement of run 04 called for the last two changes, which register the
segment-table read word ahead of the fold adder (b311cb8) and ahead of the
moment adder (a737f6a). The outline above was sized from the first layout of
the frozen RTL (run 06). A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message.


Derivative dru128
-----------------

``dru128`` is the same block with the segment table at the planned depth of
128 entries. Its top module, ``dru128``, holds one ``dru`` of the frozen RTL
at SEG_DEPTH = 128 and has exactly dru's ports, clocks, resets, modes and
interface rules, so every rule of this specification applies with a depth of
128. PARAMS reads 128.

What the depth changes:

- The equivalence table holds 128 entries, and entry e keeps a root of up to
  7 bits. Each lookup gains one 2:1 level, and a merge compares all 128
  entries. The labeler's one-cycle loop is the path that gets longer.
- The segment-table macros use all 128 words, where dru leaves the upper half
  unused.
- A full table is 128 allocated labels in one stripe. The fold and the solve
  walk up to 128 segments, which is the budget of the stripe-period table at
  the top of this document.
- Labels, the previous-row word and the result word keep their widths, since
  7 bits already cover 128 labels.

The workload run measures the stripe period of dru128 as 86,794 cycles (2.12
cycles a pixel) in RTL simulation, with all 128 labels roots, each solved in
full, and 2,090 overflow pixels beside labeled ones. That is 3.7% under the
target of 90,112. dru measures 84,426 cycles on its own workload.

A deeper table labels more of the surviving pixels, which then enter plane
fits. On dru128's workload stripe, 3,959 surviving pixels stay unlabeled at
128 entries and 19,282 at 64. The invalid pixels left unfilled barely move
(67 at either depth on that stripe), because an invalid pixel takes the fill
label of the nearest labeled pixel to its left, and each row of the workload
has one. The unlabeled count at 64 on that stripe comes from the reference
model alone.

The first synthesis of dru128 gave 54,201 cells and 7,858 flops, against
49,128 and 7,404 for dru. The equivalence table and its lookups account for
nearly all of the difference (runs/16_dru128_first_pass.rst).

The outline was sized by dru's rule from dru128's own first layout after
global routing, whose standard cells, taps and macros took 12,080 um². At 54%
and 2:1 that gives a core of 211.68 × 105.84 um inside the 2.16 um margin, and
a die of 216.00 × 110.16 um (23,795 um²). dru128 does not fit dru's outline,
so the chip reserves its own. The macros keep dru's order, orientation and
stacking against the north edge. The previous-row column keeps dru's
distance from the west core edge, and the two segment-table columns keep
theirs from the east edge, so the 3.24 um of extra width goes to the labeler
between them. The south pins keep dru's order, their 0.864 um pitch and their
offsets from the south-west corner (6.012 to 202.860 um), so the fabric's
wiring to the block is the same. The west pins keep their order and places.
