Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that is known to be
wrong, to show that it fails there. The inputs were copies of run 10's
databases and netlist, changed by hand as the table says, and a copy of the
checkout for the two checks that read the RTL or the SDC from it. Nothing here
is part of ``make``. The clock tree check and the final timing check had
already failed on real layouts (runs 03, 07 and 08).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift simulation
     - routed netlist with the SI pin of flop 400 of chain 3
       (segment.solver.multiplier.tree[199]) tied to 0
     - fails: ``chain 3: scan_out[3] is 0 in shift cycle 927, expected 1``
       and on, 1,570 errors in chain 3 only, SCAN SHIFT FAIL, exit 1
   * - Scan chain check (check_scan.py)
     - chain file with that flop's line removed
     - fails: ``chain 3: netlist order differs from the chain file (927
       elements traced, 926 listed)``, exit 1
   * - Four-state reset simulation
     - RTL with the reset of s_axil_bvalid removed
     - fails: ``s_axil_bvalid unknown in 1684 clk cycles, first at 11.0 ns``,
       and awready, wready and right_tready unknown behind it; RESET SIM FAIL
       for both resets and for the AXI4-Lite reset, PASS for the core reset
       alone
   * - Floorplan check (check_floorplan.py)
     - recovered database with the previous-row macro turned from MY to MX and
       s_axil_awvalid moved to the north edge
     - fails 7 of 40: macro orientation, legal, north, keep-outs, pin sides,
       north and east free, south pin order; exit 1
   * - Vt mix (vt_mix.py)
     - recovered database with every RVT cell swapped to its SLVT twin
     - fails: ``SLVT 99.6% above 35%; RVT 0.0% below 30%``, exit 1
   * - Final timing (final_timing.tcl), func, FF
     - the same all-SLVT database with run 10's SPEF
     - fails: ``hold WNS -12.2 ps TNS -889.6 ps (286 endpoints)``, exit 1
   * - Placement timing in CI (place_timing.tcl)
     - func SDC with m_axis_result_tready misspelt, on run 10's global
       placement
     - fails: ``port 'm_axis_result_ready' not found``, ``constraint check: 1
       problems``, exit 1
   * - Clock tree check (clock_tree.tcl)
     - run 03's layout, and run 08's recovered database
     - failed on clock-pin slew at typical (77.7 ps against 60 ps, run 03) and
       on one LVT clock leaf (run 08)
   * - Final timing (final_timing.tcl)
     - run 07's routed database
     - failed at FF in both modes on a hold miss of -0.2 ps

Three checks were added later, and one changed, and each was shown failing on a bad input of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Bank clock-gate check (``make clock-gates``)
     - a copy of the RTL with the pass-one gate enable tied to 1, which is
       mutant 20 of the sign-off mutant run
     - fails in all six runs: ``CLOCK GATE ERROR pass1_gate ... enable high
       in an idle phase with no valid beat in stripe phase SOLVE`` (and
       IDLE, PASS2), 297,827 errors in as many closed cycles, CLOCK GATES
       FAIL, exit 1
   * - View read-back (view_readback.tcl)
     - views written from the clock-tree database of a second build of run
       12's flow inputs, without parasitics, then the hold arc of s_axis_left_tvalid removed
       from the SS Liberty and s_axil_awvalid's pin moved 1 um east in the
       LEF
     - fails: ``slow s_axis_left_tvalid hold: block 47.5, abstract none``
       and ``pin s_axil_awvalid: layout {M5 122.496 0.000 122.520 0.096},
       LEF {M5 123.496 0.000 123.520 0.096}`` at both corners, VIEW
       READBACK FAIL: 3 rows, exit 1. On the same views unchanged it
       passed, every group within 2.4 ps.
   * - Scan shift simulation with 10 ps of clock-to-output in the flop
       models (run 14)
     - run 14a's routed netlist with the SI pin of flop 400 of chain 3
       (segment.solver.multiplier.operand_negative[16]) tied to 0
     - fails: ``chain 3: scan_out[3] is 1 in shift cycle 926, expected 0``
       and on, 1,600 errors in chain 3 only, SCAN SHIFT FAIL, exit 1. On the
       same netlist unchanged it passes.
   * - Hold margin in final timing (final_timing.tcl)
     - the routed database of a rebuild of release 1.0 ahead of the Vt stage
       and the hold ECO (run 13), func mode at FF
     - fails: ``hold margin func fast: 19 endpoints other than ports below
       10.0 ps of hold slack``, the worst regs.s_axil_rdata[17] at -0.2 ps,
       exit 1. The passing case is the record run's own ``make signoff``.

The same check passes with the solver's busy term stuck at 0 (mutant 24),
since busy_solve is high only inside the solve phase in every run, so that
mutant stays a survivor.

Not run on a bad input: the leakage report and the drop map, which judge
nothing, and the feed-point generator, whose output sign-off reads.

With dru128 (run 16) one check was added and three now take the block, and each was shown failing once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - South pin offsets in the floorplan check (check_floorplan.py)
     - run 16b's floorplan database with s_axis_right_tdata[3] moved two M5
       tracks (0.096 um) east
     - fails 1 of 41: ``south pin offsets FAIL ... 1 moved
       (s_axis_right_tdata[3] at 44.076 um, wanted 43.980)``. The same
       check passes on dru's release 1.1 floorplan database and on run 16b's.
   * - Bank clock-gate check with the block's design JSON
     - dru128 with the pass-one gate enable tied to 1 in a copy of the RTL,
       and a design JSON that does not exist
     - fails: CLOCK GATES FAIL with 307,204 pass1_gate errors, which shows
       that the checker bound into dru reaches the instance inside dru128,
       and ``CLOCK GATES FAIL: designs/missing.json not found``
   * - Labeler loop report (labeler_loop.tcl)
     - a database that does not exist, and a copy of dru's placed release
       database with the seven root_top flops deleted
     - fails: ``FLW-0821 labeler loop: cannot read ...`` and ``FLW-0822
       labeler loop: no flop matches root_top``, exit 1. On an unplaced
       dru128 floorplan it stops with FLW-0826 (loop flop not placed).
   * - Hold-buffer trace (hold_trace.tcl)
     - a SPEF name that does not exist, and CORNER=ss
     - fails: ``FLW-0831 hold trace: SPEF file ... not found`` and
       ``FLW-0832 hold trace: CORNER must be slow, fast or typical``, exit 1.
       The errors for a target that matches nothing were not reached on a
       bad input.

The final timing check now also fails on any unconstrained endpoint, and it
reads each mode's SDC exactly as sign-off does. It was shown failing once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Unconstrained endpoints in final timing (final_timing.tcl)
     - the shift SDC as it stood before the case moved to the scan flops' SE
       pins (``set_case_analysis 1`` on scan_en), on dru's global placement
       of the run 17 rebuild, shift mode at SS
     - fails: ``unconstrained shift slow: 11923 endpoints (11239 register
       pins, 677 macro pins, 7 ports)``, scan_out[1] to [7] among them,
       exit 1. With the mended SDC the same database reads 0 endpoints in
       both modes. Slack at global placement is not judged, since the clock
       nets are not yet buffered.
