Run 17: shift constraints that time every register
===================================================

Up to commit 15a6921 the shift constraints held scan_en at 1 by case
analysis. scan_en is the SE input of the four bank clock gates and of the
eleven macro clock gates in the SRAM wrappers, and OpenSTA passes no clock
through an ICG whose SE is held at 1. Shift mode therefore timed only the
registers on ungated branches, in sign-off and in the SDC handed to the
chip, and nothing failed, because no check looked for unconstrained
endpoints in that mode. The project's final timing check had moved the case
to the scan flops' SE pins inside its own session, so its own shift figures
were complete, but the SDC itself was not.

Commit 833de99 sets the case on the SE pins of every SDF flop and leaves
scan_en free, timed into the gates' SE pins against its 2.0 ns budget. The
final timing check now reads the SDC as sign-off reads it and fails on any
unconstrained endpoint.

Run 17 rebuilt both blocks from that commit with an empty build folder, at
NUM_CORES = 8 (``make recover``, then ``make
signoff-block`` for each block). The flow reads only the functional
constraints, so the SDC change does not reach the layout.

- 17a, dru: the flow of release 1.1. Every figure that runs/signoff.csv
  records for dru came out equal (cell area 7,442.92 um², setup +9.278 ps,
  hold +10.184 ps), and the hold ECO inserted nothing, as in run 15b.
- 17b, dru128: the flow of run 16b (commit 2abac1b). The ECO inserted the
  same four slew and three hold buffers, and every recorded figure equals
  run 16b's.

Bad input and the change
------------------------

The check was first run with the old SDC on 17a's global placement, and
again with it on 17a's recovered database and SPEF in a copy of the
checkout at 15a6921::

   unconstrained shift slow: 11923 endpoints (11239 register pins, 677 macro pins, 7 ports)
   timing shift slow: setup WNS 238.9 ps TNS 0.0 ps (0 endpoints), hold WNS 58.8 ps TNS 0.0 ps (0 endpoints)

The seven ports are scan_out[1] to scan_out[7], whose last flops sit behind
a gate. With the mended SDC, sign-off's shift session at SS reports 15,587
setup endpoints against func mode's 15,572. The fifteen more are the gates'
SE pins, which scan_en now reaches. The mean clock arrivals in shift now
equal func's (clk 411.2 ps and axil_clk 430.8 ps at SS on dru), because
every register counts.

.. list-table::
   :header-rows: 1

   * - Figure, shift mode
     - dru, old SDC
     - dru, run 17a
     - dru128, run 17b
   * - Unconstrained endpoints (own check), SS and FF
     - 11,923
     - 0
     - 0
   * - Setup at SS
     - +238.9 ps
     - +238.9 ps
     - +242.3 ps
   * - Hold at SS
     - +58.8 ps
     - +41.4 ps
     - +38.5 ps
   * - Setup at FF
     - +269.1 ps
     - +269.1 ps
     - +270.3 ps
   * - Hold at FF
     - +10.2 ps
     - +10.2 ps
     - +10.9 ps
   * - scan_en into a clock gate's SE, setup / hold at SS
     - not timed
     - +534.6 / +470.2 ps
     - +435.5 / +472.8 ps
   * - scan_en into a clock gate's SE, hold at FF
     - not timed
     - +285.6 ps
     - +288.1 ps

Shift setup is set by rst_n's 300 ps bound into its synchronizer, in both
the old and the new constraints, and shift hold by the same register pins
as func hold. No shift path failed, so no ECO was needed.

The third worst shift setup path runs from scan_en to a clock gate (a
segment-table read gate on dru, the solver's gate on dru128). The flow's SDC
leaves scan_en free under a false path, so repair buffered its loads (on dru
the SE pins of 7,404 scan flops and 15 clock gates) for slew alone, as a
chain of twelve buffers behind the input buffer that reaches the
segment-table gates 2.2 ns after the pin at SS on dru. The path still has
+435 ps on dru128. The same chain feeds the flops' SE pins, which no mode
times, since scan_en is constant in each. This is left as it is and listed
among the known weaknesses.

Sign-off and own checks
-----------------------

``signoff run`` on each recovered database::

   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dru128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 17 figures with runs/signoff.csv on each block
and passed. All were equal but timed_endpoints, which rose by the fifteen
gate SE pins (31,144 to 31,159 on dru, 32,962 to 32,977 on dru128), within
the check's 2%. ``signoff run --only constrained,exceptions,sdc --record`` on
each recovered database then renewed those figures in runs/signoff.csv. Every own check passed on both
blocks: floorplan, scan chains, Vt mix, clock tree at SS, TT and FF (clock
pin slew 46.4 / 35.6 / 33.9 ps on dru and 62.1 / 50.3 / 44.8 ps on dru128,
as before), timing, hold margin and unconstrained endpoints in both modes at
SS and FF, the four-state reset simulation and the scan shift simulation.
``make views`` rebuilt both blocks' views and read them back, VIEW READBACK
PASS on each, every port group through the abstract within 1.9 ps (dru) and
2.3 ps (dru128) of the block's own slack, and the reference arrivals equal
to those of the integration notes.

Stage times, 17b (dru128) beside 17a (dru): global placement 8.7 and 8.2
minutes, clock tree 7.0 and 5.9, global route 9.2 and 10.3, detailed route
32.3 and 31.6 at a peak of 21.3 and 20.2 GB. The two detailed routes
overlapped with 17b's ECO reroute for about ten minutes, at 41 of 47 GB in
use. The Makefile's note that the blocks are built one after the other
stands.

Not run
-------

The hold-buffer census, the labeler loop report and ``--release`` were not
run again, since every recorded figure of the two layouts equals that of
runs 15b and 16b. No ECO or metal
change was made, and none that earlier layouts needed was retired.
