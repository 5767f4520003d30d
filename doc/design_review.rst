Flandreau-DRU design review
===========================

The architecture plan was reviewed against the requirements before any design
work. The review worked concrete cases through the plan and recomputed its
budgets. These held: the throughput budget of about 2.13 cycles a pixel, the
246 bits of moment sums, 24 products a plane in the solver, the two-deep
segment-table bypass, a single pending merge in the labeler, the pin counts of
211 on the south edge and 21 on the west, and the I/O margins. Eight faults were
shown on the first reading and two more on a second reading of the plan. Each
is fixed in the plan and in the block specification, and each is covered by the
testbench run or sign-off run named below.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 1
     - The previous-row word was planned at 25 bits a pixel, but disparity,
       label, fill label and two valid bits need 28. Five pixels then take 140
       of the 128 bits.
     - high
     - One 7-bit label field a pixel, holding its own label or its fill label,
       with one label valid bit. A pixel takes 20 bits and a word 100 of 128.
     - ``+test=workload`` and ``+test=narrow``, with fill labels from the row
       above compared with the model
   * - 2
     - At a width of 5, the top-neighbour word of row 0 is written after
       pixel (0, 1) has read it, and that pixel sees data of the previous
       stripe or from power-up. All widths below about 12 fail.
     - high
     - Words not yet written are forwarded to the top-neighbour path, and the
       minimum width is 16, with WIDTH clamped to it.
     - ``+test=narrow`` at width 16 over several rows, with links and merges
       through the row above
   * - 3
     - The width changes from 1280 to 640 during stripe k. The right row of
       stripe k+1, prefetched during pass two, is framed at the old width, so
       each right row of stripe k+1 is one row late.
     - high
     - The right-row writer keeps its own configuration copy for the stripe it
       loads, and pass one adopts that copy as the stripe's shadow
       configuration.
     - ``+test=config``, changing width and thresholds between stripes while
       the prefetch runs
   * - 4
     - Equivalence entries of an earlier stripe stay live. An allocation and a
       pending merge write the same stale entry, and the fold adds entries
       above this stripe's allocation count into live roots.
     - high
     - The equivalence table returns to identity at each stripe start, the
       merge compare is limited to allocated labels with the allocation's
       write winning, and the fold and solve stop at the allocation count.
     - ``+test=config`` (a full-table stripe followed by stripes with few
       labels, and an allocation in the cycle after a merge), and every run
       on the netlists from random and all-ones starts (sign-off gate
       simulation, not run yet)
   * - 5
     - Clock gates keyed only to the phase freeze the evaluator's last results
       at the change to pass one, and a core reset in another phase never
       reaches a gated bank. Stale words then leave the block after the reset.
     - high
     - A gate is enabled while its phase is active, while its bank holds a
       valid beat, or while the synchronized reset is asserted. The minimum
       reset length counts the gate latency.
     - ``+test=workload`` and ``+test=stalls`` with back-to-back stripes and
       every result word and TLAST checked, and ``+test=reset_core`` with a
       core reset in each phase followed by a clean stripe
   * - 6
     - With all labels in use, an unlabeled surviving neighbour still counts
       as connected, and the next pixel merges a live segment into label 0 or
       into a stale label.
     - high
     - A neighbour connects only when it holds a label.
     - ``+test=workload`` and ``+test=corners`` with overflow pixels beside
       labeled ones, compared with the model, and UNLABELED checked
   * - 7
     - One feed point per rail at a 50 um pitch gives about 3.5% static drop
       at the average 2.1 W/mm², above the 3% limit, and about twice that
       beside the segment-table cluster at 14 W/mm².
     - high
     - A bump array of each rail at 50 um, with 16 um pads modelled as feed
       points on every M9 strap beneath them and one bump of each rail over
       the segment-table cluster. The integration notes state the bump plan.
     - Sign-off ir check of runs 03 and 04 with these power sources, and the
       drop map in the record of run 04
   * - 8
     - The kit's macro Liberty charges 1.345 pJ per edge on all eleven macro
       clock pins, about 30 mW if they run free, and sign-off adds the stated
       macro power on top.
     - medium
     - Macro clocks are gated in their wrappers while the port is idle. The
       first placed power run shows how the two figures combine, and the
       grid is sized for the sum.
     - Sign-off power check of runs 03 and 04, with the macro rows quoted
       in their run records
   * - 9
     - Prefetching the next right row fixes that stripe's configuration too
       early, and a stale prefetched row and its copy survive a re-enable after
       an AXI4-Lite reset. All later rows are then misframed.
     - high
     - A stripe's configuration is taken when its first right beat enters
       the row buffer, with STATUS.NEXT_CFG showing that the copy is held.
       Any prefetched row and copy are discarded when ENABLE falls, and both
       sources restart at a stripe's first pixel.
     - ``+test=config`` and ``+test=reset_axil``, with the AXI4-Lite reset
       during the prefetch
   * - 10
     - A core reset alone loses the prefetched right row, and the block
       restarts by itself while ENABLE is still 1. Left row y is then paired
       with right row y+1 and no error is flagged.
     - high
     - After a core reset the stream TREADYs stay low until ENABLE is
       written 0 and then 1, and STATUS.RESTART reads 1 meanwhile.
     - ``+test=reset_core``, a core reset in pass two during the prefetch
       with ENABLE still 1, the streams held until ENABLE is written 0 and 1,
       and a clean stripe after


Changes after the review
------------------------

The changes made after the review were reviewed the same way, against the
requirements and the plan: the segment-table depth of 64, the 37 × 60 bit
multiplier, the radix-2 dividers, the configuration copy point with NEXT_CFG
and RESTART, the early reset of the port readies, the resized outline and the
TLAST_ERR clear. The operand and quotient widths of all 24 products and the
three dividers, the macro fit of the outline and the clear were recomputed and
held. Six faults were shown, and a seventh came from the first layout. Rows
18 to 21 came from the sign-off runs of runs 03 and 05 and the placement of
run 04. The fixes of rows 18 and 19 were reviewed the same way, cycle by
cycle, with a unit testbench of the segment table under random labels,
bubbles, allocations, resets and clock stops, and a bounded equivalence check
of the old and new fold.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 11
     - ENABLE = 0 lands at the edge at which a stripe ends while the next
       stripe's copy is held. run is a flop and still reads 1, so the next
       stripe starts, BUSY stays 1 and the stop sequence hangs or misframes
       the right rows.
     - medium
     - The stripe start also checks the live ENABLE.
     - ``+test=config``, ENABLE = 0 written at each clk offset around the end
       of a stripe with the next copy held
   * - 12
     - A change of several registers written while the right source runs can
       be split between two stripes when the copy falls between the writes,
       and the copy cannot be read back.
     - medium
     - None in hardware. The port specification states that a change is
       placed on a known stripe only by holding the right source at the stripe
       boundary until every write has completed.
     - Programming rule, no test
   * - 13
     - The first right beat can wait far longer than a row (a stripe two
       ahead at two rows), and NEXT_CFG reads 1 for one cycle after pass one
       has started.
     - low
     - The specifications give both behaviours.
     - ``+test=config`` reads NEXT_CFG around the copy
   * - 14
     - The depth was chosen on an estimate of what the clock tree and hold
       repair add. At 96 the placed count would be about 49,200 before them.
     - medium
     - Kept at 64. The count after the clock tree and repair decides it.
     - Run 03: 52,776 routed standard cells
   * - 15
     - The workload's measured stripe solved only about 41 full planes, so
       the stripe period figure missed the worst case of 64 full solves.
     - low
     - The measured stripe has every label a root with at least three
       non-collinear pixels in the fit.
     - ``+test=workload``
   * - 16
     - The reset-length derivation in the specification counted the
       synchronizer without the added flop, five edges where six are needed.
     - low
     - The derivation is corrected. Sixteen cycles still leave ten spare.
     - Four-state reset simulation and ``+test=reset_random`` at the minimum
       lengths
   * - 17
     - The planned grid reached the M2 rails from M9 by via stacks with no
       straps on M3 to M7. The kit's via rules leave out the M5 to M6 cut of
       such a stack, so the grid was not connected, and the stacks left no
       vertical routing capacity under the M9 straps (GRT-0232).
     - high
     - Narrow straps on M5, M6 and M7 carry the rails up to the M8 and M9
       mesh. The specification's power grid section gives their widths.
     - Sign-off grid check (7 of 7) and global route without overflow in
       run 03
   * - 18
     - The fold adds the segment-table word straight from the macro. The
       macro's clock arrives about 95 ps after the solver's, and its access
       time is 240 ps, so a 37-bit carry chain after it missed setup at SS by
       27.6 ps on ten endpoints (run 03).
     - high
     - The label's word is registered as it leaves the macro, and the sum is
       formed in the write cycle from two registers, with the same cycle
       counts.
     - Testbench (bit-exact fold and solve results) and the sign-off slack
       check of run 05, in which no segment-table path failed
   * - 19
     - The moment accumulation has the same structure, a macro word through
       the bypass select into a 35-bit adder, and missed setup by 57 ps at
       placement and 80 ps after the clock tree (run 04).
     - high
     - The entry is read a cycle earlier, from the input stage, and the macro
       word is registered beside the add stage's operands. A third bypass
       word covers the write that is now also in flight. The stripe period
       is unchanged.
     - Testbench (bit-exact moments through the workload and stripe runs,
       which take the third bypass word 381 times and fail in 9 of 11 runs
       without it), mutants, and the sign-off slack check of run 05
   * - 20
     - With M8 and M9 straps at a 10.8 um pitch the VSS drop reached 3.09% at
       the west-end macros, which lie west of the first VSS bump column (x =
       50 um).
     - medium
     - M8 and M9 carry no signals, so their straps are set at a 5.4 um pitch,
       the densest that keeps the kit's 1 um wide-metal spacing.
     - Sign-off ir check of run 05, with the drop map in its run record
   * - 21
     - The clk registers sit behind clock gates and the tree builder delays
       the ungated branch to match, while axil_clk has no gate. axil_clk
       then reached its registers 226 ps before clk at SS, and hold repair
       between the two clocks stopped at -150 ps (run 05).
     - high
     - After the tree, buffers behind the axil_clk pin buffer bring its mean
       register arrival within half a stage of clk's. The integration notes
       give both insertion delays.
     - Hold repair of run 06 and the sign-off slack checks of runs 06 to
       11. Run 07 missed hold at FF by 0.2 ps on one path between the
       clocks, which the hold ECO closed with an RVT clock tree (runs 09
       and 10). Run 11 raised every path between the clocks above 10 ps
       at FF
   * - 22
     - A pass-one clock gate held open (enable stuck at 1) passed every
       testbench run, because the bank then only reloads data flops that
       nothing reads outside a valid beat. No test looked at a gate, so the
       requirement of a gate on every bank that a pass leaves idle was
       untested.
     - medium
     - The block specification lists, for each gate, the phases in which it
       must be closed. A checker bound into dru judges every clk cycle of
       six testbench runs: a gate is closed in each cycle of an idle phase
       in which its bank holds no valid beat, and open whenever its phase is
       active or a stage holds a valid beat (reset and scan_en aside). No
       design change.
     - ``make clock-gates`` in CI, which passes on the RTL and fails in all
       six runs with the pass-one enable tied to 1. The sign-off mutant run
       cannot see that mutant, since its bench may not reach inside the
       design and the change shows at no port, so it stays a survivor there
   * - 23
     - The fold's wait for a label of the same root that would issue three
       cycles after the one before was taken once in the whole testbench.
     - medium
     - A directed run builds stripes whose labels of one root stand behind
       zero to six other roots, so that the bypass (two cycles apart), the
       wait (three) and the plain read (four or more) each occur many times.
       A spacing of one cycle cannot occur. No design change.
     - ``+test=fold``: 179 folded labels in 9 stripes, 34, 32, 33, 24 and 26
       same-root pairs behind 0, 1, 2, 3 and 4 or more roots, every result
       word checked against the reference model. A counter bound into the
       solver for one run outside ``make`` saw 66 bypassed sums and 33 waits
       in this run, against 22 and 1 in ``+test=narrow`` and none elsewhere.
       The wait is a term of the issue condition with no branch of its own,
       so the coverage report shows only the bypass branch (66 hits)

Hold-buffer recovery
--------------------

The plan to recover the hold buffers of release 1.0 at the same outline,
margins and testbench was read once against the budgets and limits, on
release 1.0's records. Five faults were shown (rows 24 to 28). Rows 29 to 31
cover the three methods that the plan did not name.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 24
     - A lower hold-repair margin leaves more endpoints to the hold ECO, which
       reads at most 1,000 paths a group, adds at most four buffers an
       endpoint, none where setup is 40 ps or less, and only logs an endpoint
       left below 10 ps. No check failed above 0 ps, so the 10 ps margin could
       fall short unseen.
     - high
     - The final timing check of ``make signoff`` fails on any endpoint other
       than a port below 10 ps of hold slack, in func and shift mode at SS and
       FF. The repair margin stays at 20 ps, from the 1% tail (-10.2 ps) of
       the estimated-to-routed hold difference at FF.
     - The timing checks of ``make signoff``. On the routed database ahead of
       the ECO the check fails with 19 endpoints below 10 ps (run 13). Runs
       14b and 15b (release 1.1): no endpoint below 10 ps in either mode at
       SS or FF, and the ECO adds no buffer. The tail is measured in runs 13
       and 14a.
   * - 25
     - An earlier macro clock gains hold at FF but costs about 1.75 times as
       much setup at SS, and the macro clock gate's enable check loses as
       much.
     - high
     - Measured per macro clock pin: the write clocks of the segment table
       keep 31 to 41 ps of setup at SS and stay. Only single-port macros move,
       and a tap is kept only where inputs and enable keep 60 ps of setup on
       the estimate. Moving the read clocks took hold from the write data
       pins (attempt 13b) and was dropped.
     - Run 13's macro clock table and attempt 13b. ``make hold-causes`` on
       run 14a: the moved macros keep 174 to 348 ps of setup on their inputs
       and 83 ps or more at their enables at SS.
   * - 26
     - The census counted only cells named as hold buffers, so delay moved
       into the clock tree, or cells named by a new script, would escape the
       hold-buffer target.
     - medium
     - ``make hold-buffers`` also counts the clock tree's buffers and dummy
       loads against release 1.0's 605 and 214, and every HB delay cell not
       named as a hold buffer, and adds them to the cells charged to hold.
     - ``make hold-buffers`` on runs 14a and 15b: 1,830 hold buffers, no
       delay cell by another name, and 605 tree buffers and 219 dummy loads,
       as in release 1.0.
   * - 27
     - A tree with less insertion can pass the typical-corner slew check
       while slew at SS worsens and the port registers move from the mean
       arrival, with +24.7 ps of stream-input setup at SS.
     - medium
     - The tree builder's settings are unchanged in this release. The clock
       tree check prints the port registers' offsets from the mean arrival at
       each corner beside the clock pin slew.
     - The clock tree check at SS, TT and FF and sign-off's port skew. In
       runs 14b and 15b the port registers lie within -5.1 to +11.3 ps of
       the mean at SS and -4.1 to +8.6 ps at FF, and sign-off's clocks check
       passes (port skew 17.7 ps). The clock tree check had
       judged five dummy loads as clock pins; corrected, register, latch and
       macro clock pins read 46.4, 35.6 and 33.9 ps at SS, TT and FF in runs
       14b and 15b, against 52.8, 40.7 and 37.5 ps on rebuilt release 1.0.
   * - 28
     - Ordering the chains again after the tree can move a chain's first or
       last flop away from the west pins (scan_in hold at FF is 12.3 ps), and
       the shift simulation has no delays.
     - medium
     - Each chain keeps its first and last flops, its lockup latch with its
       neighbours and its synchronizer pairs. Only the flops between them are
       ordered again.
     - The scan chain check and the scan shift simulation of ``make
       signoff``, and shift-mode hold at FF (+10.2 ps in runs 14b and
       15b). On run
       13's attempts the chain ends and members were compared with the
       placed chains and were equal. The shift simulation first failed on a
       zero-delay race at hops between branches (run 14) and now gives the
       flops 10 ps of clock-to-output.
   * - 29
     - The HB delay cells are slower at SS as well, so a hold repair with
       them can take setup from paths that share the buffered net.
     - medium
     - The repair keeps its setup margin when it inserts any buffer, and the
       setup repair runs first at each stage.
     - Setup at SS in both modes: +9.3 ps (func) and +238.9 ps (shift) in
       runs 14b and 15b, against +19.9 ps and +238.9 ps in release 1.0. At
       the ports the HB cells cost more: m_axis_result_tready keeps 17.0 ps
       of setup at SS and the AXI4-Lite inputs 23.3 ps, against 24.7 ps and
       99.3 ps in release 1.0 (integration notes, Changes in release 1.1).
   * - 30
     - Ordering chains by clock branch and leaf net lengthens the scan wires,
       since each branch is swept across the chain's band.
     - low
     - Accepted. Each branch adds one sweep of about 200 um a chain.
       Global route showed no overflow (attempt 13d).
     - Runs 14b and 15b: no overflow at global route, wire length 254,695 um
       against 247,811 um, routing clean at sign-off.
   * - 31
     - The Vt stage at 15 ps of setup in place of 20 leaves less room between
       the flow's timing and sign-off's, so a path moved to RVT could miss
       setup at sign-off.
     - low
     - The stage times with the routed parasitics that sign-off reads, and
       times both corners again after the swaps. Its slack matched
       sign-off's within 0.1 ps in run 14b.
     - Runs 14d, 15a and 15b: setup at SS +9.3 ps at sign-off, unchanged by
       the stage. The next three paths, in the solver, keep 15.1 to 15.3 ps
       in the worst-path report of run 15a. Leakage 214.2 / 28.2 uW at SS /
       TT.

Review of the dru128 derivative plan
------------------------------------

The plan for dru128 was read against the requirements, the budgets and the
records of release 1.1. These held: the period at 128 entries (about 4,900
cycles between the passes, 86,900 a stripe), the workload's fill of 128
entries with every label a root, the growth of cells and area at the first
synthesis, the RTL widths at 128 (8-bit allocation counters, 7-bit labels and
macro addresses), IR drop, the SLVT headroom and the chain length (about 981
flops). Four faults were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 32
     - With only the depth and the DUT's name changed, two testbench runs
       fail at 128. The config run's large-sums stripe paints 15-pixel
       segments from x = 300, which is 66 segments and not a full table, and
       the fold run's 96-pixel stripe packs 112 labels from x = 30, past the
       end of row 0.
     - high
     - One testbench serves both blocks. The DUT's module and the depth come
       from each block's bench defines, and each depth-dependent stimulus is
       derived from SEG_DEPTH: segments (1280 − 300) / SEG_DEPTH wide and a
       fold stripe of 32 + SEG_DEPTH pixels, both unchanged at 64.
     - All twelve runs pass at 128 (stripe period 86,794 cycles). dru's
       twelve logs at 64 equal the previous bench's line for line, apart from
       three added workload lines, the finish line's source line and run
       times. With the old values at 128 the config and fold runs fail on
       their own stimulus checks.
   * - 33
     - The loop rule was judged on placed timing with ideal clocks, which
       cannot see the 81 ps that the loop lost to skew at 64, and it let a
       loop placed at −40 ps go on. One leaf cannot hold the 769 table flops
       whose reads feed the loop.
     - high
     - The loop is judged after the tree with propagated clocks, at +15 ps or
       more at SS. A placed slack short of the skew cost measured after the
       first tree plus 15 ps calls for the RTL change.
     - ``make labeler-loop`` in run 16b: +66.4 ps placed with ideal
       clocks, +44.3 ps after the tree (skew cost 18.7 ps, so the placed
       slack clears the 33.7 ps that would call for the RTL change), +20.5 ps
       on the recovered database. Launch and capture leaves and arrivals are
       in runs/16_dru128_first_pass.rst.
   * - 34
     - dru's outline came from its layout after global routing. Sizing dru128
       from synthesis at 54% gives a core smaller than dru's, and the routed
       block would sit near 58%.
     - medium
     - dru128's outline is sized from its own first layout after global
       routing, by dru's rule.
     - Run 16a at the plan's 220.32 × 110.16 um held 12,080 um² of cells,
       taps and macros after global routing, which gives a die of
       216.00 × 110.16 um. Run 16b on that outline reads 54.0% at
       sign-off, with no overflow at global route. A die-area goal of
       23,795 um² holds the outline.
   * - 35
     - At about 220 × 110 um dru128 cannot take dru's slot, and past 221.5 um
       of width the pin script changed the south pitch, so every south pin
       would move.
     - medium
     - The chip reserves dru128's own outline. The pin script fixes the south
       pitch at 0.864 um, and the south pins keep dru's order and offsets
       from the south-west corner.
     - The floorplan check's south pin offsets on both blocks (fails on a pin
       moved by two tracks), and the pins section of the dru128 integration
       notes. dru's floorplan database is byte-identical to release 1.1's.
