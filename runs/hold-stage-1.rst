Hold repair on the routed layout
================================

The first release run of release 1.2 (runs/release-3.rst) left the top's
hold at FF at +3.0 ps in the sign-off and +5.0 ps in flat timing, under
the +8 ps that the release keeps. Its worst paths are scan paths between
neighbouring fold flops (``u_fold0.s1_offset[4]`` to ``[3]/SI``), which
read +10.5 ps on the global routes and lose it with the detailed routes. A
larger margin at global routing did not reach them (+16.2 ps on the global
routes, still +5.0 ps after extraction).

The stage
---------

Commit 8ee1265 adds a stage between routing and the final layout,
flow/hold.tcl, whose database is ``pnr/11_hold.odb``:

1. It extracts the routed layout with the kit's rules and times it in both
   modes at SS and FF.
2. If hold at any mode and corner is under ``pnr(final_hold_margin)``
   (12 ps in the top, 10 ps in the lane), it takes the fill out, repairs
   hold to that margin with the setup margin kept, and legalizes the new
   buffers in the free rows.
3. It routes only the nets of new, resized or moved cells, with every
   other routed net held as special wiring (flow/held_route.tcl, which the
   ECO stage now shares). It stops if a fixed cell moves, a clock net is
   touched, or a touched net is left without a wire.
4. It fills the rows again, ties the supplies and extracts once more for
   its report (``pnr/reports/hold.txt``).

A layout that keeps the margin passes through as a copy of its database.

Why these margins: the top's sign-off read 2.0 ps below the flow's own
extraction in the release run (+3.0 against +5.0 ps), so the top aims at
12 ps. The lane's sign-off read within 0.1 ps of the flow (+10.1 against
+10.2 ps); a scratch run at 12 ps put 708 buffers into the lane (2,832 over
four lanes, which would take the placed cells 1.5% over release 1.1's), so
the lane aims at 10 ps, which it already meets.

Trial on the first release run's layout
---------------------------------------

Run on the databases of the first release run (rebuilt in build/, whose
top DEF is the release run's byte for byte), 8ee1265, 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Worst hold at FF on extraction, before
     - +10.2 ps
     - +5.0 ps
   * - Buffers added
     - none (copy)
     - 373
   * - Cells resized or moved
     - none
     - 34
   * - Nets routed again
     - none
     - 790, in one round, 0 router violations
   * - Worst hold at FF on extraction, after
     - +10.2 ps
     - +14.9 ps
   * - Worst setup at SS on extraction, after
     - unchanged
     - +35.9 ps
   * - Stage time
     - 4 s
     - 28 s
   * - Sign-off ``--only slack``
     - not run (lane unchanged)
     - PASS, setup +40.4 ps, hold +14.7 ps
   * - Flat timing (``make flat-timing``)
     - PASS, setup at SS +35.9 ps, hold at FF +11.6 ps
     -

The lane's final database, netlist and DEF came out byte for byte as
before, so its views, and eco/release.sha256's lane rows, stay. The top's
cells rose from 31,096 to 31,469 with its spares (30,707 without them).
The release run of this commit is runs/release-4.rst.

The stage's own checks, seen to fail
------------------------------------

Each of the stage's three stops was run once on a bad input: a scratch
copy of flow/hold.tcl with one fault put in, on the lane's routing
database, with the margin raised to 11 ps so that the lane enters the
repair (it then adds 538 buffers and routes 1,162 nets):

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Stop
   * - a fixed tap cell moved by one site after legalization
     - ``hold: fixed instance PHY_EDGE_ROW_261_8_Right_0 moved or changed``,
       exit 1
   * - a clock net (``_07220_``) added to the nets to route
     - ``hold: the repair touched the clock net _07220_``, exit 1
   * - the wire of one routed touched net taken off before the check
     - ``hold: 1 touched nets have no wire: _00271_``, exit 1
