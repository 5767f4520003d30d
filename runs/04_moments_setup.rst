Run 04: the fold fix, a new outline, and the moment adder's miss
================================================================

Run 04 was the first build from a clean checkout (commit 727252c) with the
changes that run 03 called for:

- the fold reads the label's segment-table word into a register before its
  adder (b311cb8),
- the outline sized from run 03's routed area at 54%, die 209.52 × 105.84 um,
- M8 and M9 straps at a 5.4 um pitch in place of 10.8 um,
- ICGx8DC in place of ICGx4 at the macro clock pins, and a BUFx12f beside each
  clock pin.

It was stopped after the clock tree, because the pass-one read-add-write had
taken the fold's place as the worst path and was not going to close by
repair.

Placement
---------

No fold endpoint remained among the failing ones. The worst path was now the
moment accumulation: segment-table macro data, through the bypass select and
the 35-bit sxx adder, into the write register::

   segment.g_quarter[1].macro.macro/rdata_out[27] (fakeregfile_128x64)  239.8
   _49511_/Y (AND2x4_ASAP7_75t_R)                                       272.0
   ... 20 stages, MAJx2 carry chain ...
   segment.moments.wr_data[123]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)          987.4
   slack (VIOLATED)                                                     -57.1

Synthesis maps this adder as a ripple carry of MAJ cells, since ABC times the
macro output from zero and does not see the macro's 240 ps access time. In run
03 this path was not among the ten failing endpoints at sign-off, which were
all on the fold, so the margin it had there is not known.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run 03
     - Run 04
   * - WNS after detailed placement
     - -37.7 ps (fold)
     - -57.1 ps (moments)
   * - TNS after detailed placement
     - -163 ps
     - -1,512 ps
   * - WNS after the clock tree and repair
     - -37.9 ps
     - -79.7 ps
   * - Hold buffers after the clock tree
     - 3,517
     - 5,708

Other endpoints within 20 ps of the period at placement were ordinary logic
(the dividers' partial remainders and the consistency check), which repair
closed in run 03.

Fix
---

The moment accumulation now reads the entry from the input stage, a cycle
earlier, registers the macro word beside the add stage's operands, and takes
a third bypass word for the extra write in flight (a737f6a). The adder then
starts from flops, as ABC assumes. The stripe period is unchanged at 84,426
cycles. The RTL freeze moved to that commit.

Hold buffers
------------

Of the 5,708 hold buffers, 1,584 end at scan inputs, 420 at macro inputs and
2,540 are links of longer chains. At FF the mean clk arrival is 155 ps and the
axil_clk arrival 60 ps, and the tree skew among clk registers is 39 ps. The
count is area and power, not a timing miss, and is left for the clock work
after sign-off.
