Memory clock branch
===================

Release 1.1 fed each memory's clock gate from one tree level above its
leaf, which left the leads uneven (10.2 to 38.1 ps at SS in the lane) and
three lane gates over 60 ps of clock slew at TT (worst 92.1 ps, the second
reorder memory). These runs built the branch that release 1.2 uses
(doc/plan.rst, Memory clock) on release 1.1's netlists, before the spare
cells were added. Each ran the tree step onward of both levels on CPUs 8
to 11 with four threads, and then the sign-off's timing groups (``--only
slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions``)
and ``make flat-timing``.

Cause and fix
-------------

A branch of its own taps the clock's root net, runs in one wire to a hub at
the center of the gates and is balanced below the hub by the tree builder.
Taking the gates out of the register tree before it was built changed that
tree: the top's came out 50 to 85 ps shorter, its lanes arrived late, and
one run needed 1,503 hold buffers at routing. The gates therefore stay in
the register tree while it is built and move to the branch afterwards.

Tuning the lead at SS did not work. Aimed at 45 ps at SS, the lane's lead
was 3 to 8 ps at FF, where the memories' 50 ps of hold is judged, and the
memory inputs took 1,583 hold buffers (the top, at about 40 ps at SS,
1,189). The branch is a long wire through a few fast cells, so its delay
grows less from FF to SS than the register tree's. The flow now adds delay
at the branch's root until the mean lead at FF is 25 ps in the lane and
30 ps in the top. The lane's branch has no added delay and still reaches
only 19 to 24 ps at FF. Repairing the memory inputs in the tree step, whose
estimates put the branch 10 to 14 ps later at FF than extraction, cost
1,108 hold buffers in the lane; leaving them to the repair after global
routing cost 851.

With the branch, the lane's timing view takes the memories as its earliest
clock sinks, and its shortest clock path fell from 177.5 to 151.6 ps. The
top's tree, balanced against it, came out about 60 ps shorter, and at the
constraints' 8 ps of hold uncertainty in its port repair the top signed off
at +5.8 ps at FF (``ingest1_data[19]`` to ``u_ingest_edge1.skid_word[19]``).
With 12 ps it signed off at +9.4 ps.

B11 was tried again on this flow. Leaving the port registers' scan inputs
out of the functional hold repair saved 17 hold buffers in the lane, but
hold at FF fell from +11.3 to +8.9 ps (``scan_in[0]`` to
``re_carry[15]/SI``), so the repair was left as it was.

The spread check in scripts/memory_clock_lead.tcl was run on release 1.1's
layouts and failed as it should: the lane with a spread of 27.8 ps and
three pins over 60 ps at TT, the top with a spread of 22.3 ps. The tree
step's own stop was seen to fail in scratch copies, with a spread limit of
3 ps ("spread over 9.1 ps ... more than 3.0") and a slew limit of 25 ps
("slew of 35.8 ps, more than 25.0").

Results
-------

Leads and slews are on the flow's extraction; slack is the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, release 1.1
     - Lane, branch
     - Top, release 1.1
     - Top, branch
   * - Worst gate or memory clock pin slew, TT
     - 92.1 ps
     - 31.5 ps
     - 56.4 ps
     - 21.6 ps
   * - Lead at SS, range (spread)
     - 10.2 to 38.1 (27.8) ps
     - 61.5 to 67.7 (6.2) ps
     - 27.4 to 49.7 (22.3) ps
     - 88.4 to 89.5 (1.1) ps
   * - Lead at FF
     - 0.2 to 19.4 ps
     - 18.7 to 23.5 ps
     - 13.5 to 27.7 ps
     - 36.7 to 37.7 ps
   * - Setup into and hold out of the memories, SS
     - 407.0 and 115.0 ps
     - 328.5 and 76.7 ps
     - 166.3 and 132.4 ps
     - 153.4 and 95.0 ps
   * - Hold buffers: memory inputs, input ports, scan, register
     - 728, 176, 161, 36
     - 851, 170, 139, 22
     - 43, 503, 121, 145
     - 7, 314, 105, 175
   * - Placed cells
     - 29,521
     - 29,600
     - 30,362
     - 30,364
   * - Setup at SS and hold at FF (sign-off)
     - +48.1 and +11.8 ps
     - +44.4 and +11.3 ps
     - +60.0 and +11.3 ps
     - +59.1 and +9.4 ps

Flat timing gave +39.8 ps of setup at SS and +10.5 ps of hold at FF
(release 1.1: +39.0 and +12.0 ps).

Not run on these layouts: power, IR drop, DRC, LVS, routing and antenna
checks, equivalence, gate-level and scan shift simulation, and a whole
sign-off. The release run of release 1.2 (runs/release-3.rst) ran them with
the branch and the spare cells together.
