Run 09: a routed hold buffer in place of the LVT clock leaf
==========================================================

Run 08 closed run 07's last hold miss (regs.s_axil_rdata[17], -0.2 ps at FF)
by moving the axil_clk leaf buffer of the capture register to LVT, which
broke the plan's RVT-only clock tree. Run 09 tries the alternative as a
routing ECO on the same database. The leaf was set back to RVT on run 08's
recovered database, which is then exactly what the Vt stage gives without its
old hold step, and flow/hold_eco.tcl (commit 8939fc2, before the margin
below was added) ran on it at 4 threads::

   [INFO FLW-0781] hold ECO: 1 endpoints miss hold, 0 miss setup
   [INFO FLW-0782] hold ECO: 1 buffers at regs.s_axil_rdata[17]$_SDFFCE_PN0P_/D, hold slack 10.9 ps, setup slack 201.2 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO FLW-0784] hold ECO: 1 buffers inserted and routed (hold_eco_012358)

The ECO removes the fill, legalizes only the new BUFx2, destroys the wires
of the two touched nets and routes incrementally. The detailed router still
walks the whole die in its first iterations, so the ECO took 41 minutes at
4 threads with a peak of 22 GB, although only two nets changed. ORFS's final
report and GDS step then ran on the result as its own variant.

Sign-off
--------

``signoff run signoff/dru.toml`` on the ECO database::

   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (LVT leaf)
     - Run 09 (hold buffer)
   * - Setup slack, func, SS
     - +20.0 ps
     - +19.9 ps
   * - Hold slack, func, FF / SS
     - +2.5 / +18.3 ps
     - +1.5 / +18.2 ps
   * - Worst hold endpoint at FF
     - regs.s_axil_rdata[17]
     - regs.s_axil_rdata[16]
   * - Clock tree cells not RVT
     - 1
     - 0
   * - Skew at SS, clk / axil_clk
     - 58.6 / 67.9 ps
     - 58.5 / 65.4 ps

The project's own checks on the ECO database passed: floorplan (40 of 40),
scan chains, Vt mix (SLVT 3.5%, RVT 96.2%), clock tree at all three corners,
timing in both modes at SS and FF, the four-state reset simulation and the
scan shift simulation through all eight chains.

Diagnosis and next step
-----------------------

The LVT leaf had also sped up the clock of the neighbouring rdata registers,
which share the leaf. Without it, rdata[16] is the worst hold path at FF, at
+1.5 ps. Those paths run from the clk-domain status counters into the
axil_clk read-data register, and take the 30 ps hold uncertainty between the
two clocks. A margin of 1.5 ps is too thin to carry to a rebuilt database,
where the router may place the ECO wires differently. The ECO therefore aims
5 ps above zero from commit 6c56366 on: a quick trial of that version on the
same database chose six endpoints (rdata[13] to rdata[17] and rdata[31]),
each with one BUFx2, and every one kept more than 170 ps of setup slack.
That version was not routed here. Run 10 routes and signs it off from a
clean checkout.
