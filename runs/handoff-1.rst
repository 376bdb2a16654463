Hand-off constraints of release 1.2.1
=====================================

The release run of 81bce42 (runs/release-5.rst) built the lane's hand-off
files, but ``make handoff`` stopped at the check of the top's plain
shift-mode SDC, 1.264 ps (SS) and 1.303 ps (FF) apart from the original on
the worst setup path, ``hresetn`` to ``ahb_hresp``, against a 1 ps limit.
Commit 62f4e18 writes the hand-off constraints per mode and corner and
checks every path from an input port to an output port. This record gives
the cause, the runs that show it and the clean-checkout run of
``make handoff``.

Cause
-----

The constraints count each port budget from the clock arrival at the
register nearest the mean arrival of the clock's registers, found by the
sign-off command's procedure in each session. With one corner loaded, as in
the sign-off and in the check, that is a different register at each corner.
The hand-off writer loaded all three corners in one session and referred
every budget of a clock to one register, the one whose early and late
arrivals came nearest each corner's own register. A path from one port to a
register, or from a register to one port, sees that register's early or
late arrival; a path from an input port to an output port starts at the
reference's late arrival and ends at its early arrival, with no
reconvergence credit, so it sees the difference in late less early arrival
between the two registers, up to twice the gap of either arrival. Such paths
are new in release 1.2.1: in shift mode ``test_mode`` bypasses the reset
synchronizers, and ``ingest<b>_ready``, ``readout_valid``, ``ahb_hreadyout``
and ``ahb_hresp`` are now gated by the synchronized resets.

runs/handoff-1-arrivals.tcl wrote the early and late arrival of every
register of ``clk`` and ``hclk`` on the final top of 81bce42 under the
shift constraints, one corner a session, and runs/handoff-1-registers.py
compared them (6,540 ``clk`` and 1,287 ``hclk`` registers):

=====  ==================================  ======================  ======================
Clock  Reference register at SS, FF, TT    Nearest register in     Nearest register in
                                           early and late arrival  late less early arrival
=====  ==================================  ======================  ======================
clk    ``u_fold0.u_stokes.x_power[3]``,    1.010 ps; late less     1.046 ps; early and
       ``u_fold0.phase[23]``,              early 2.010 ps          late 1.977 ps
       ``u_fold3.span_count[16]``
hclk   ``g_fold[4].value[1]``,             0.698 ps; late less     0.807 ps; early and
       ``u_config_cdc.held_channels[5]``,  early 1.303 ps          late 3.949 ps
       ``g_fold[8].value[1]`` (both in
       ``u_config_regs``)
=====  ==================================  ======================  ======================

The writer's choice was the first column's nearest register, so the
``hclk`` paths between ports lay up to 1.303 ps apart, as the check saw.
No ``clk`` register keeps the paths from ``rst_n`` to ``ingest<b>_ready``
and ``readout_valid`` within 1 ps at all three corners, and none keeps
every path with one port within 1 ps either, so no choice of one register
for all corners meets the limit.

Mend
----

* flow/write_handoff_sdc.tcl writes each mode's constraints at each corner
  in a session of that corner alone, to ``D.MODE.CORNER.sdc``; each file's
  reference pins are those the original constraints pick at that corner.
  It fails when no budget counts from a reference pin.
* flow/sdc_slack.tcl also writes the worst setup and hold slack of each
  pair of ports that a path joins. scripts/check_handoff_sdc.py compares
  them pair by pair within the same 1 ps, in every mode and corner, and
  fails when a pair is timed under one form only or a line of the results
  is unread. The limit and the worst-slack comparison are unchanged.
* mk/pnr.mk builds and checks six SDCs a level; mk/eco.mk writes the ECO
  flow's hand-off the same way.

Constraints and layouts are unchanged, so the sign-offs of release 1.2.1
stand.

Checks seen to fail
-------------------

The extended check on release 1.2.1's single shift-mode file of the top,
given for all three corners (the layout of 81bce42):

::

   FAIL shift slow: setup 1216.01 and 1217.28 ps, hold 34.30 and 34.30 ps (apart by 1.264, at most 1)
   FAIL shift slow port to port: setup hresetn to ahb_hresp: 1216.01 and 1217.28 ps; ...
        setup rst_n to ingest0_ready: 1424.90 and 1426.91 ps; ... setup rst_n to readout_valid:
        1398.24 and 1400.25 ps; ... hold rst_n to ingest3_ready: 354.54 and 356.55 ps; ...
   FAIL shift fast: setup 1607.49 and 1606.19 ps, hold 14.84 and 14.84 ps (apart by 1.303, at most 1)
   FAIL shift fast port to port: setup hresetn to ahb_hreadyout: 1670.11 and 1668.81 ps; ...
   PASS shift typical: setup 1467.21 and 1467.69 ps, ... (apart by 0.474, at most 1)
   PASS shift typical port to port: 7 setup and 7 hold pairs of ports, each apart by at most 0.611 ps
   sdc check: FAIL, 4 failed

At SS every one of the 14 port pairs was off by more than 1 ps, the
``rst_n`` pairs by 2.01 ps, which the worst-slack comparison alone did not
show. Other bad inputs, each failing as it should:

* the top's new SS shift file without its ``hresetn`` input delays: worst
  setup 182.225 ps apart, and four port pairs ``under one form only``;
* a results file with an extra line, and one naming two setup pairs but
  listing one: ``unreadable``;
* the writer given constraints whose budgets have no reference pin:
  ``handoff: no port budget of ... counts from a reference pin at slow``,
  exit 1.

Not seen to fail: the check's stop at 10,000 paths between ports.

Clean-checkout run of 62f4e18
-----------------------------

A fresh clone of 62f4e18 with build/ empty, ``make handoff`` with an empty
HOME: exit 0 in 7 min 6 s (synthesis and layout of both levels, their
views and the hand-off). Both layouts are release 1.2.1's byte for byte:
lane DEF c197deba67e9f951, top DEF a149a866ab069cc8, top LEF
17e4105ed9b182a5, top GDS 42bf1d018051ab70, and the top's Liberty views
equal those of the release run. build/cdd_top/handoff/sdc_check.txt,
without the six text lines (all PASS):

::

   PASS func slow: cdd_top.func.slow.sdc: setup 31.84 and 31.84 ps, hold 34.30 and 34.30 ps (apart by 0.000, at most 1)
   PASS func slow port to port: no path joins an input port to an output port under either form
   PASS func fast: cdd_top.func.fast.sdc: setup 247.45 and 247.45 ps, hold 14.84 and 14.84 ps (apart by 0.000, at most 1)
   PASS func typical: cdd_top.func.typical.sdc: setup 174.46 and 174.46 ps, hold 22.33 and 22.33 ps (apart by 0.000, at most 1)
   PASS shift slow: cdd_top.shift.slow.sdc: setup 1216.01 and 1216.01 ps, hold 34.30 and 34.30 ps (apart by 0.000, at most 1)
   PASS shift slow port to port: 7 setup and 7 hold pairs of ports, each apart by at most 0.000 ps (at most 1)
   PASS shift fast: cdd_top.shift.fast.sdc: setup 1607.49 and 1607.49 ps, hold 14.84 and 14.84 ps (apart by 0.000, at most 1)
   PASS shift fast port to port: 7 setup and 7 hold pairs of ports, each apart by at most 0.000 ps (at most 1)
   PASS shift typical: cdd_top.shift.typical.sdc: setup 1467.21 and 1467.21 ps, hold 22.33 and 22.33 ps (apart by 0.000, at most 1)
   PASS shift typical port to port: 7 setup and 7 hold pairs of ports, each apart by at most 0.000 ps (at most 1)
   sdc check: PASS, 0 failed

(The func fast and typical lines on port pairs read as the func slow one.)
The lane's check passes likewise: every mode and corner 0.000 ps apart
(setup at SS 40.94 ps functional, 4148.61 ps shift), and no path joins two
of its ports in either mode.

The hand-off folders hold 15 files and SHA256SUMS for each level. The SDCs'
checksums:

===========================  ================  ================
File                         cdd_lane          cdd_top
===========================  ================  ================
``.func.slow.sdc``           233ff32b4c0c17e9  bd5c2e45e8bc90a4
``.func.fast.sdc``           b531f4691d1cc3b9  b1a8c6b4bd94f504
``.func.typical.sdc``        cdc5a8560d8c28f8  b6fbf60048af9557
``.shift.slow.sdc``          3114ada07684eb52  bbdd73b0d8d3b6ee
``.shift.fast.sdc``          1d09b8ff55f41347  f446c08c37285ce6
``.shift.typical.sdc``       b9fdd4d3c4607f56  3ba74f0cec4dbb06
===========================  ================  ================

A second build of the same commit in a working tree gave the same
checksums for every hand-off file of both levels.
