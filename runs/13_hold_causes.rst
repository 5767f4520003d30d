Run 13: causes of the hold buffers, and four attempts at the clock tree
======================================================================

Release 1.0 carries 5,637 hold buffers, 10.4% of its placed cells. Run 13
measures where they come from on a rebuild of release 1.0, then tries four
changes to the stage after the clock tree, each judged there and the last
at global route. Every attempt starts from the rebuild's placement, which
is release 1.0's (same flow inputs), at NUM_CORES = 8 on a 15-core machine.

The rebuild (commit 25e99d3, build empty) gave release 1.0's databases
again: global route 709e91de and detailed route db45aa8c, the same sums as
run 12's first build. The measurements below are on its routed database
ahead of the Vt stage and the ECO (base/6_final.odb with its SPEF), which
holds every hold buffer of release 1.0 but the ECO's 20. They were made
with the scripts that ``make hold-causes`` runs.

Macro clocks
------------

``scripts/macro_clocks.tcl`` on the routed database, in ps. "early" and
"late" are the clock pin's arrivals, "launch" and "capture" those of the
worst path on the macro's inputs (setup and hold), "rd" the macro's own
read paths, "ena" the setup slack of its clock gate's enable::

   macro clock pin (slow)                   early    late | in setup  launch capture |  in hold  launch capture | rd setup | ena setup
   front.prev_row.ram.macro/clk             382.1   446.9 |    331.2   435.4   382.1 |    112.8   359.5   446.9 |    507.1 |    231.9
   front.row_a.macro/clk                    378.2   441.5 |    427.4   441.9   378.2 |     78.5   368.5   441.5 |    437.2 |    310.1
   front.row_b.macro/clk                    378.3   441.8 |    405.2   441.9   378.3 |     96.1   357.3   441.8 |    500.7 |    314.6
   segment.g_quarter[0].macro.macro/rclk    394.5   462.3 |    375.5   417.8   394.5 |    115.2   377.9   462.3 |    496.2 |    344.6
   segment.g_quarter[0].macro.macro/wclk    395.2   463.2 |     32.9   457.2   395.2 |     75.1   380.1   463.2 |        - |    361.3
   segment.g_quarter[1].macro.macro/wclk    393.6   461.0 |     31.1   478.3   393.6 |     80.0   373.8   461.0 |        - |    354.6
   segment.g_quarter[2].macro.macro/wclk    395.4   463.3 |     36.3   456.4   395.4 |     72.0   377.5   463.3 |        - |    420.6
   segment.g_quarter[3].macro.macro/wclk    394.4   461.9 |     40.7   452.7   394.4 |     70.7   381.3   461.9 |        - |    330.9

   macro clock pin (fast)                   early    late | in setup  launch capture |  in hold  launch capture | rd setup | ena setup
   front.prev_row.ram.macro/clk             216.3   252.6 |    623.0   244.1   216.3 |     17.3   201.2   252.6 |    608.9 |    598.1
   front.row_a.macro/clk                    212.7   247.6 |    675.4   244.1   212.7 |      8.1   208.1   247.6 |    587.2 |    649.0
   front.row_b.macro/clk                    212.8   247.8 |    672.7   247.3   212.8 |     15.8   208.6   247.8 |    618.2 |    659.3
   segment.g_quarter[0].macro.macro/rclk    221.8   258.7 |    656.5   233.1   221.8 |     25.3   196.8   258.7 |    613.7 |    667.2
   segment.g_quarter[0].macro.macro/wclk    222.7   259.7 |    420.5   269.1   222.7 |     14.4   196.3   259.7 |        - |    664.0
   segment.g_quarter[1].macro.macro/wclk    221.0   257.4 |    412.1   279.1   221.0 |     16.4   202.6   257.4 |        - |    657.5
   segment.g_quarter[2].macro.macro/wclk    222.1   258.9 |    419.2   264.3   222.1 |     14.0   219.3   258.9 |        - |    686.5
   segment.g_quarter[3].macro.macro/wclk    221.1   257.4 |    418.8   260.0   221.1 |     14.6   200.8   257.4 |        - |    650.1

The three other read clocks read like g_quarter[0]'s. The macro clock gates
hang on the ungated branch behind its eight delay buffers. At FF the macros
see the clock 3 to 26 ps after the registers that feed them (early
arrivals), and their hold check, late capture against early launch, 40 to
60 ps after. Each of their inputs needs 50 ps of hold (the fakeram
Liberty). The write inputs of
the segment table keep only 31 to 41 ps of setup at SS, because the solver
drives the write data through a long adder, so their clocks cannot move
earlier. The three single-port macros and the four read clocks keep 331 to
433 ps of setup on their inputs and 232 ps or more at their gate enables.

Scan and functional hops
------------------------

``scripts/scan_hops.tcl`` at FF. The skew is taken between the early
arrivals at the two clock pins, and "before" is the hold slack less the
delay of the path's hold buffers::

   scan hops (fast)     hops  buffered  buffers mean skew  max skew  min hold  med hold med before
   same leaf            4341       332      340      -0.0       2.0      18.6      26.7       26.0
   same branch          2467      1095     1277      -0.0      15.6      16.9      27.2       20.4
   gate to gate          402       331      819       0.2      34.4      15.7      28.9        6.1
   gate to ungated        92        92      303      16.3      32.4      11.8      20.5      -23.7
   ungated to gate        93        92      192     -16.4       2.7      28.1      36.5        7.0
   other clock             1         1        2     -13.0     -13.0      40.4      40.4       -2.9
   input port              8         8       32      33.4      60.5      12.1      31.6      -20.9
   scan hops: 7404, hold buffers on them: 2965

A scan hop between two flops of one leaf holds 26 ps before buffering, so
the 20 ps repair margin buffers every hop whose capture clock is more than
a few ps late, which is about half of the hops between two leaves of one
branch. The placement-ordered chains change leaf net on 3,054 of 7,404 hops
and clock branch on 587, and those hops carry 2,591 of the 2,965 buffers.

The functional hops that carry buffers are mostly at the input ports, whose
minimum input delay of 0 ps is referred to the mean register arrival::

   buffered functional hops (fast)                   hops  buffers med before
   segment -> segment, clk -> clk                     159      353       30.4
   s_axil_wdata -> regs, axil_clk -> axil_clk          55      154      -10.0
   s_axis_left_tdata -> left_skid, clk -> clk          20      140      -48.3
   s_axis_right_tdata -> right_skid, clk -> clk        12       74      -46.5
   s_axil_awaddr -> regs, axil_clk -> axil_clk         14       45      -22.9
   ctrl -> regs, clk -> axil_clk                       18       32      -14.0

The segment rows are registers that share a net with a segment-table input,
so the macro's buffers delay them too (their slack before buffering is
already 30 ps). The port rows follow from the port budgets, which stay.

Estimated against routed wires
------------------------------

``scripts/hold_estimate.tcl`` at FF: every endpoint's hold slack with the
flow's estimate after the tree (platform wire model, clock wires as M5) and
with the routed SPEF, routed less estimated, for endpoints within 100 ps::

   endpoints (fast)   count     mean     0.1%       1%       5%   median      max
   all                14631     -0.1    -22.7    -10.2     -4.0     -0.3     27.6
   flop SI             7404     -0.3    -22.7    -12.0     -3.1     -0.3     25.6
   flop D              6625     -0.2    -22.7     -8.2     -4.3     -0.3     27.6
   macro or other       602      2.5    -15.7    -11.6     -6.7      2.4     18.9

The estimate has no bias, but 1% of endpoints lose 10.2 ps or more on the
routed wires. An endpoint repaired to 20 ps on the estimate therefore keeps
10 ps or more after routing on 99% of endpoints, and the ECO takes the
rest, as run 12's 20 ECO buffers show. The margin stays at 20 ps. The
estimate puts the clock tree about 90 ps later at SS than routing does
(macro clock pins at 476 against 382 ps), but the error is common to launch
and capture and leaves hold alone.

Fixes and attempts
------------------

- **HB delay cells.** The kit's HB4xp67 gives about 34 ps at FF for
  1.4 times the area of a BUFx2 (13 ps). The platform's dont-use list bars
  every cell named ``*xp*``, so the HB cells were never used. From the
  clock tree on they are free, and the repair picks HB4xp67 by its
  delay per area.
- **Scan order after the tree.** Each chain keeps its first and last flops,
  its lockup latch and its synchronizer pairs, and the flops between them
  are ordered by clock branch (latest branch first) and, within a branch,
  leaf net by leaf net along the chain's band
  (``flow/scan_restitch.tcl``).
- **Earlier macro clocks.** A single-port macro's gate moves up its branch
  to the delay-chain net whose arrival puts the macro about 30 ps ahead of
  the registers that feed it, where inputs and enable keep 60 ps of setup
  on the estimate (``flow/macro_clocks.tcl``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold cells after the tree
     - Hold cells after global route
     - Notes
   * - rebuild of 1.0
     - none
     - 5,196 BUFx2
     - 5,617
     - 2,549 endpoints below 20 ps before repair; setup WNS at global route -1.98 ps
   * - 13a
     - HB cells, chains by branch
     - 2,649 (2,640 HB4xp67)
     - -
     - 32 hops change branch; 2,128 endpoints below 20 ps
   * - 13b
     - 13a, all macro clocks earlier except the write clocks
     - 2,378
     - -
     - RSZ-0064: hold -13.4 ps left at segment.g_quarter[2].macro.macro/wdata_in[19]
   * - 13c
     - 13a, single-port macro clocks earlier
     - 2,448
     - 2,640
     - setup WNS at global route -0.00 ps, no overflow
   * - 13d
     - 13c, chains by leaf net within a branch
     - 1,608
     - 1,830
     - 676 hops change leaf; setup WNS -6.02 ps, TNS -9.46 ps at global route, no overflow, 50,425 cells

In 13b the read clocks of the segment table moved 43 to 46 ps earlier at
FF. Their read data reaches the write pins of the same macros within the
cycle, through the fold adder, so the earlier read clock took that much
hold from the write data pins, whose setup slack forbids a hold buffer.
13c keeps the read clocks in place. Its moves were 34.2 ps (prev_row),
18.6 and 19.3 ps (row_a, row_b) at FF, with 149 to 261 ps of setup left on
the estimate.

13d is the flow of commit 6dfc235. Its routed result and the record run are
in the next run record.

Not done here
-------------

- The clock tree itself was not changed: insertion, balance buffers and
  dummy loads are as in release 1.0.
- The write clocks of the segment table keep their hold buffers.
- The measurements were made on the routed database ahead of the Vt stage,
  not on the recovered one.
