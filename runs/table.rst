Run table
=========

Setup and hold at SS (0.63 V, 100 C) in func mode unless noted. Area is the
standard-cell and macro area over the core. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 (SEG_DEPTH 128)
     - 2f2b43b
     - detailed placement
     - -125.6
     - -4,554
     - -
     - -
     - -
     - 12,168 (53.8%)
   * - 02 (SEG_DEPTH 64)
     - e1668b7
     - detailed placement
     - -14.5
     - -28
     - -
     - -
     - -
     - 10,840 (47.9%)
   * - 03 (base)
     - 340b1c3
     - GDS, sign-off
     - -27.6
     - -135
     - +11.5 (FF)
     - 0
     - 0
     - 11,309 (56.8%)
   * - 04 (new outline, fold fix)
     - 727252c
     - clock tree (stopped)
     - -79.7 (flow, after the tree)
     - -
     - -
     - -
     - -
     - -
   * - 05 (frozen RTL)
     - f59cf87
     - GDS, sign-off
     - -61.2
     - -118
     - +7.2 (FF)
     - 0
     - 0
     - 11,719 (56.3%)
   * - 06 (axil_clk balanced)
     - d7f8790
     - GDS, sign-off
     - +23.1
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 11,680 (56.1%)
   * - 07 (clean checkout)
     - 905fbca
     - GDS, sign-off
     - +21.0
     - 0
     - -0.2 (FF)
     - 0
     - 0
     - 11,698 (54.1%)
   * - 08 (Vt stage on run 07)
     - 6abea69
     - sign-off, SIGNOFF PASS
     - +20.0
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 11,698 (54.1%)
   * - 09 (hold ECO on run 08, leaf back to RVT)
     - 8939fc2
     - sign-off, SIGNOFF PASS
     - +19.9
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 11,698 (54.1%)
   * - 10 (clean checkout, make signoff)
     - 6c56366
     - sign-off, SIGNOFF PASS, own checks pass
     - +19.9
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 11,699 (54.1%)
   * - 11 (clean checkout, make signoff, 10 ps hold ECO)
     - 9711faf
     - sign-off, SIGNOFF PASS, own checks pass
     - +19.9
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,700 (54.1%)
   * - 12 (release 1.0, clean checkout, make signoff, signoff --release)
     - a31dd83
     - sign-off at the release bars, SIGNOFF PASS, own checks and view read-back pass
     - +19.9
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,700 (54.1%)
   * - 13 (rebuild of release 1.0 for the hold causes)
     - 25e99d3
     - routed and reported (Vt stage stopped)
     - +21.0 (routed, before the Vt stage)
     - 0
     - -0.2 (FF, before the ECO)
     - 0
     - 0
     - 11,698 (54%) at global route
   * - 13a (HB cells, chains by branch)
     - working tree
     - clock tree
     - -
     - -
     - +20.0 on the estimate (repair margin)
     - -
     - -
     - -
   * - 13b (13a, read clocks earlier too)
     - working tree
     - clock tree
     - -
     - -
     - -13.4 on the estimate (RSZ-0064)
     - -
     - -
     - -
   * - 13c (13a, single-port macro clocks earlier)
     - working tree
     - global route
     - -0.0 (global route)
     - -0.0
     - -
     - 0
     - -
     - 11,557 (53%)
   * - 13d (13c, chains by leaf net)
     - 6dfc235
     - global route
     - -6.0 (global route)
     - -9.5
     - -
     - 0
     - -
     - 11,475 (53%)
   * - 14a (13d routed, Vt stage, ECO, own checks)
     - 6dfc235 (working copy)
     - recovered database, own checks pass but the scan shift simulation (zero-delay race, fixed in 06c126d)
     - +9.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 11,475 (53.1%)
   * - 14b (clean checkout, make signoff SIGNOFF_ARGS=--record)
     - 6dfc235
     - sign-off, SIGNOFF PASS (27 checks, lock not compared), own checks as 14a, runs/signoff.csv renewed
     - +9.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 11,475 (53.1%)
   * - 14c (bank gate root sizing)
     - a5aac6a (working copy)
     - Vt stage, stopped in the ECO; 11 pins over the slew limit, clk skew 66.8 ps at SS
     - +9.9 (before the Vt stage)
     - 0
     - +13.8 (SS)
     - 0
     - -
     - -
   * - 14d (Vt stage at 15 ps on 14b's routed database)
     - 90a37ae (Vt stage only)
     - Vt stage; the make signoff started after it did not finish, and run 15a signed this flow off
     - +9.3
     - 0
     - +41.4 (SS)
     - 0
     - 0
     - 11,475 (53.1%)
   * - 15a (make signoff SIGNOFF_ARGS=--record, 14b's routed database reused)
     - 15fd19e
     - sign-off, SIGNOFF PASS (28 checks, lock compared), own checks pass, runs/signoff.csv renewed
     - +9.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 11,475 (53.1%)
   * - 15b (release 1.1, clean checkout, make signoff SIGNOFF_ARGS=--release)
     - ae83c0b
     - sign-off at the release bars, SIGNOFF PASS (29 checks, record and goals pass), own checks, views and read-back pass
     - +9.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 11,475 (53.1%)
   * - 16a (dru128, plan's outline 220.32 × 110.16 um)
     - 0535459
     - global route, outline sized from it; no overflow
     - -
     - -
     - -
     - 0
     - -
     - 12,080 (52.8%)
   * - 16b (dru128, derived outline 216.00 × 110.16 um, make signoff-block SIGNOFF_ARGS=--record)
     - 2abac1b
     - sign-off, SIGNOFF PASS (28 checks, goals pass, record written), own checks, views and read-back pass
     - +1.8
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 11,996 (54.0%)
   * - 17a (dru, rebuilt from an empty build folder, shift constraints that time every register, make signoff-block)
     - 833de99
     - sign-off, SIGNOFF PASS (29 checks, record compared), own checks, views and read-back pass
     - +9.3
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 11,475 (53.1%)
   * - 17b (dru128, the same on run 16b's flow)
     - 833de99
     - sign-off, SIGNOFF PASS (29 checks, record compared), own checks, views and read-back pass
     - +1.8
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 11,996 (54.0%)
