Release run of release 1.2 (not released)
=========================================

The release run of release 1.2 is the whole sign-off of commit
0d04328f7d9a10e3b54b6cb4b059309c18389b1b from a clean checkout with build/
empty (``make signoff SIGNOFF_FLAGS=--record``, 105 minutes beside other
runs). Both levels gave SIGNOFF PASS and the project's checks passed, but
the top's hold at FF came out at +3.0 ps, and +5.0 ps in flat timing,
under the +8 ps that release 1.2 keeps. The commit is therefore not
released, and release 1.1 stays the latest release.

.. code-block:: text

   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS
   SCAN PASS
   flat timing: PASS, report in build/checks/flat_timing.txt
   design figures: cdd_top PASS, 0 failed
   bump sources: PASS, signoff/cdd_top.bumps.toml matches the 38 bumps of build/cdd_top/pnr/reports/bumps.txt (608 points)

The hold miss
-------------

The worst hold paths of the top at FF are scan paths between neighbouring
flops of the fold engines, timed at their scan inputs in functional mode
as well::

   Startpoint: u_fold0.s1_offset[4]$_DFF_P_
   Endpoint: u_fold0.s1_offset[3]$_DFF_P_
   ... u_fold0.s1_offset[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   0.1791
   ... u_fold0.s1_offset[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)    0.2173
   ... u_fold0.s1_offset[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   0.2101
                                        0.0030   slack (MET)

The capture flop's clock arrives 31 ps after the launch flop's. The
routing stage's hold repair, to its margin of 10 ps on the global routes,
left these paths at +10.5 ps at FF, and they lost 5.5 ps from the global
routes to the flow's extraction (+5.0 ps) and 2 ps more to the sign-off's
(+3.0 ps). A larger margin does not reach them: a scratch run of the top's
routing stage with a margin of 16 ps inserted 503 hold buffers and read
+16.2 ps at FF on the global routes, and still +5.0 ps after extraction.
The loss comes with the detailed routes, so the fix is a hold repair on
the routed, extracted layout, as a scripted stage after routing, which
release 1.2 still needs.

Why the candidate did not show it
---------------------------------

The candidate's databases in build/ gave +10.0 ps at FF for the top
(``--only`` checks), and its lane is byte for byte the release run's, but
its top is not. The top's placement, tree and routing stages read the
lane's timing views, but their content stamps did not list them. When the
lane was routed again with a new SLVT threshold, the top's floorplan ran
again, came out the same, and the later stages kept the placement and
tree made with the older lane views. The release run built the top from
the new views, as it should: its placement reruns to the same database
byte for byte, both in a clean environment and in a working shell. The
stamps of those stages, and of the final stage, now list the block views
(mk/pnr.mk), so a change of the lane's views redoes the top from its
placement.

The runs that came from the candidate's stale top, the ECO trial of the top
and the top's DRC seeds, do not stand for this layout: the top's DRC seeds
were stopped, and the top's ECO trial ran again on this layout
(runs/eco-trial-2.rst).

Figures
-------

Placed cells are without fill and tap cells; the spares are counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
     - Target of release 1.2
   * - Placed cells other than spares: lane / top / all
     - 29,521 / 30,362 / 148,446
     - 29,270 / 30,334 / 147,414 (-0.7%)
     - within 1% of 148,446
   * - Spare cells: lane / top / all
     - none
     - 660 / 762 / 3,402
     - about 2% a level
   * - Peak power
     - 160.9 mW
     - 162.1 mW (+0.7%)
     - at most 164.1 mW
   * - Setup at SS: lane / top / flat
     - +48.1 / +60.0 / +39.0 ps
     - +50.0 / +39.6 / +35.1 ps
     - at least +20 ps
   * - Hold at FF: lane / top / flat
     - +11.8 / +11.3 / +12.0 ps
     - +10.1 / +3.0 / +5.0 ps
     - at least +8 ps (missed at the top and flat)
   * - IR at peak: lane, top VDD and VSS, sum at ``u_lane1``
     - 0.25%, 1.36% and 1.36%, 1.61%
     - 0.22%, 1.37% and 1.37%, 1.58%
     - 0.4%, 2.0% per rail, 2.4%
   * - SLVT share: lane / top own / all
     - 1.07% / 1.15% / 1.09%
     - 1.00% / 0.82% / 0.97%
     - no higher than release 1.1
   * - Mutants by the whole run: lane / top
     - 28 of 30 / 29 of 30
     - 29 of 30 / 29 of 30
     - 26 of 30, 14 of 20 in control logic

The lane's memory clock report passes on this layout (it is the
candidate's lane): leads of 70.7 to 77.1 ps at SS (spread 6.4 ps) and 26.4
to 30.7 ps at FF, and at most 30.1 ps of slew at a gate or memory clock
pin at SS, 21.4 ps at TT.

The top's memory clock report passes too: leads of 85.4 to 87.7 ps at SS
(spread 2.3 ps) and 34.5 to 36.8 ps at FF, and at most 21.2 ps of slew at
TT. ``make handoff`` built and checked both levels' views, with the spare
lists, on this run's layout (the top's constraints lie at most 0.17 ps
from the originals). Both abstracts are byte for byte release 1.1's
(``cdd_lane.lef`` d944c74a0991e6ad, ``cdd_top.lef`` 17e4105ed9b182a5), so
the outlines and pins are unchanged. A second build of the top from the
fixed stamps, in the working tree, gave the same DEF
(32f2d55c10f4aaf5).

The routed pictures of both levels from this run marked each spare group
with a box: runs/cdd_lane_routed.png, which stays, since release 1.2's
lane is this run's, and runs/cdd_top_routed_spares.png, which now shows
the top of release 1.2 (runs/release-4.rst).

Release bars and DRC seeds
--------------------------

The lane's sign-off with the release bars ran on this run's databases
(``signoff run signoff/cdd_lane.toml --release -j 10 --out
build/signoff-release/cdd_lane``, 13 minutes) and passed::

   SIGNOFF PASS cdd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants, by the design's own testbench, stand at 26 of 30 and 19 of 20
(bars 26 and 14). Survivors 1 and 32 are caught by the lane bench, and 9,
31 and control 102 are proved equal to the original by ``make
mutant-proofs``, as in release 1.1. The top's sign-off with the release
bars was not run, since the top misses the hold margin. The lane's drc
check passed on seeds 7, 8 and 9 (runs/drc-seeds-3.rst).
