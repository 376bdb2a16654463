Spare cell groups
=================

These runs added the spare groups of doc/plan.rst (Spare cells) to release
1.1's layout of both levels, before the memory clock branch, on CPUs 4 to 7
with four threads (``make final-lane``, ``make final-top``). The groups are
made at the end of the placement stage, placed legally and fixed, so that
placed.def and every later stage hold them where they were made.

Cause and fix
-------------

A plain grid missed the lane's memory channels, which are narrower than a
pitch, so a grid point now takes a group where its square holds at least 20
logic cells or port pins, and a blocked group moves up to half a pitch.
Port pins count because the port buffers appear only in the tree stage. A
moved group that lands within 13.5 um of another is dropped.

The chain stitcher took every scan flop, so it now skips the spare flops by
name, in its chains and in the check of their select nets. The lane's chain
list and chain order came out identical to release 1.1's, and the top's
chain lengths too.

Every repair step reported RSZ-9918 on the tie cells ("constant outputs ...
left so"): the repairs would have split the tie nets, which dont_touch
prevents. The spare list (scripts/spare_list.tcl) found no spare resized,
removed or buffered in either level. It was seen to fail on a database with
a spare cell removed and an input unhooked ("2 faults in the spare groups of
cdd_lane"), and scripts/check_floorplan.py on a placed DEF without group
r03c04 ("43 of 44 groups ... spare_r03c04 is missing").

At an 18 um pitch the top took 59 groups (918 cells, 3.05% of its cells),
five of them in the east channel, which holds only repeaters. At 21 um it
took 48 groups (747 cells, 2.5%), with its farthest logic cell 31.2 um from
a group instead of 27.6 um, and 21 um was kept.

Results
-------

Slack is the sign-off's (``--only
structure,crossings,placement,routing,slack,electrical``, all six passing
at both levels); the top's figures are those of the 18 um run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, 18 um
     - Top, 21 um
   * - Groups (with ``hclk`` flops)
     - 44
     - 59 (11)
     - 48 (9)
   * - Spare cells and area
     - 660, 87.2 um2
     - 918, 125.5 um2
     - 747, 102.1 um2
   * - Farthest logic cell from a group, routed
     - 17.6 um
     - 27.6 um
     - 31.2 um
   * - Placed cells other than spares (release 1.1)
     - 29,177 (29,521)
     - 30,091 (30,362)
     -
   * - Setup at SS and hold at FF (release 1.1)
     - +53.2 and +11.7 ps (+48.1, +11.8)
     - +51.0 and +9.6 ps (+60.0, +11.3)
     -

``make scan-shift``, ``make check-place-lane``, ``make equiv-placed-lane``,
``make signoff-early-lane`` and ``make check-floorplan-lane`` and ``-top``
passed. ``make handoff-top`` failed its constraints check at the 18 um
pitch by 0.126 ps at TT (1.126 ps against 1 ps), with the reference register
1.6 ps from each corner's own choice. It passed on the release candidate,
whose worst difference is 0.255 ps. The whole sign-off was not run on these
layouts.
