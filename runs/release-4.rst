Release run of release 1.2
==========================

Release 1.2 is commit 8ee1265f6d9a2da5ecbe956e850d5be555d08627. Its release
run is the whole sign-off of that commit from a clean checkout with build/
empty and an empty HOME (``make signoff SIGNOFF_FLAGS=--record``, 110
minutes, beside the top's DRC seeds). Both levels gave SIGNOFF PASS, and
the project's checks passed:

.. code-block:: text

   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS
   SCAN PASS
   flat timing: PASS, report in build/checks/flat_timing.txt
   design figures: cdd_lane PASS, 0 failed
   design figures: cdd_top PASS, 0 failed
   bump sources: PASS, signoff/cdd_top.bumps.toml matches the 38 bumps of build/cdd_top/pnr/reports/bumps.txt (608 points)

The commit adds the hold repair on the routed layout (runs/hold-stage-1.rst)
to the first release run's commit, 0d04328, which missed the top's hold
margin (runs/release-3.rst). The lane is that run's lane byte for byte
(DEF c197deba67e9f951, netlist 7e043e3e79c04206): its stage of hold
repair finds +10.2 ps against its 10 ps margin and passes the database
through. The top has 373 more hold buffers. The run's rows of
runs/signoff.csv are committed.

Targets
-------

Release 1.2 keeps release 1.1's margins. Each figure comes from this
run (commit 8ee1265: the whole sign-off of each level and the project's
checks of that run).

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Met
   * - Setup at SS at least +20 ps at each level and in flat timing
     - lane +50.0, top +40.4, flat +35.9 ps
     - yes
   * - Hold at FF at least +8 ps at each level and in flat timing
     - lane +10.1, top +14.7, flat +11.6 ps
     - yes
   * - IR at peak at most 0.4% in the lane, 2.0% per rail in the top, 2.4%
       for their sum at the worst lane placement
     - lane 0.22%, top 1.37% on VDD and 1.37% on VSS, 1.58% at ``u_lane1``
     - yes
   * - SLVT share no higher than in release 1.1 (lane 1.07%, top own 1.15%,
       all 1.09%)
     - lane 1.00% (300 of 29,930 cells), top own 0.81% (256 of 31,469), all 0.96% (1,456 of 151,189), spares counted
     - yes
   * - Peak power at most 2% above release 1.1's 160.9 mW (164.1 mW)
     - 162.1 mW (+0.7%)
     - yes
   * - Placed cells other than spares within 1% of release 1.1's 148,446
     - 29,270 a lane, 30,707 in the top, 147,787 in all (-0.4%); with the spares 29,930, 31,469 and 151,189
     - yes
   * - Placed cells as the specification estimates: 27,000 a lane, 16,500
       in the top's own logic, about 125,000 in all
     - 147,787 without the spares; missed, as in release 1.1, for the causes
       given in runs/release-2.rst
     - no
   * - Spare cells about 2% of each level's placed cells
     - 660 in the lane (2.2% of its placed cells), 762 in the top (2.4%), 3,402 in all
     - yes
   * - Every memory clock pin at most 60 ps of slew at TT; leads within
       15 ps across a level
     - lane: worst 21.4 ps at TT, leads 70.7 to 77.1 ps at SS (spread 6.4 ps); top: 21.2 ps, 85.4 to 87.7 ps (spread 2.3 ps); ``make memory-clock-lane`` and ``-top`` pass, on databases that are the
       release run's byte for byte
     - yes

Figures
-------

Placed cells are without fill and tap cells; the spares are counted apart
where the row says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target of release 1.2
   * - Placed cells other than spares: lane / top / all
     - 29,521 / 30,362 / 148,446
     - 29,270 / 30,707 / 147,787 (-0.4%)
     - within 1% of 148,446
   * - Spare cells: lane / top / all
     - none
     - 660 / 762 / 3,402
     - about 2% a level
   * - Peak power (TT, workload): lane / top with its lanes
     - 36.6 / 160.9 mW
     - 36.8 / 162.1 mW (+0.7%)
     - at most 164.1 mW
   * - Setup at SS: lane / top / flat
     - +48.1 / +60.0 / +39.0 ps
     - +50.0 / +40.4 / +35.9 ps
     - at least +20 ps
   * - Hold at FF: lane / top / flat
     - +11.8 / +11.3 / +12.0 ps
     - +10.1 / +14.7 / +11.6 ps
     - at least +8 ps
   * - IR at peak: lane, top VDD and VSS, sum at ``u_lane1``
     - 0.25%, 1.36% and 1.36%, 1.61%
     - 0.22%, 1.37% and 1.37%, 1.58%
     - 0.4%, 2.0% per rail, 2.4%
   * - SLVT share, spares counted: lane / top own / all
     - 1.07% / 1.15% / 1.09%
     - 1.00% / 0.81% / 0.96%
     - no higher than release 1.1
   * - Utilization after routing, spares counted: lane / top
     - 54.3% / 53.2%
     - 54.6% / 53.6%
     -
   * - Mutants by the whole run: lane / top
     - 28 of 30 / 29 of 30
     - 28 of 30 / 29 of 30; control 19 of 20 at both
     - 26 of 30, 14 of 20 in control logic
   * - Coverage of lines and branches: lane / top
     - 99.8% and 99.6% / 99.8% and 99.6%
     - 99.8% and 99.6% / 99.8% and 99.6%
     - 90%

The SLVT share without the spares, which are all RVT, is 1.02% in the lane,
0.83% in the top's own cells and 0.99% in all. The sign-off's figures are
in runs/signoff.csv (setup and hold slack, power, cell area, wire length);
flat timing and the design figures come from the run's project checks.

Memory clock
------------

``make memory-clock-lane`` and ``make memory-clock-top`` pass on this
layout (run on the same databases in build/, whose DEF, netlists,
parasitics and views are the release run's byte for byte):

=======  ==================  ===========  ==================  =============
Level    Lead at SS          Spread, SS   Lead at FF          Slew at TT
=======  ==================  ===========  ==================  =============
lane     70.7 to 77.1 ps     6.4 ps       26.4 to 30.7 ps     21.4 ps
top      85.4 to 87.7 ps     2.3 ps       34.5 to 36.8 ps     21.2 ps
=======  ==================  ===========  ==================  =============

The memory paths keep at least 191.5 ps of setup into the memories and
73.3 ps of hold out of them at any corner.

Hand-off
--------

``make handoff`` ran in the release run's checkout and built and checked
both levels' files, with the spare lists (``cdd_lane.spares.txt``
19907431, ``cdd_top.spares.txt`` bfc011d7). The plain constraints lie at
most 0.26 ps from the originals in the lane and 0.57 ps in the top. Both
abstracts are byte for byte release 1.1's (``cdd_lane.lef``
d944c74a0991e6ad, ``cdd_top.lef`` 17e4105ed9b182a5), so the outlines and
pins are unchanged. The top's DEF is 6730bedce2787b68 and its netlist
d309fc5f28afa85a, as eco/release.sha256 lists them.

Pictures
--------

runs/cdd_top_routed_spares.png is this run's routed top with each spare
group boxed (the large box over ``u_lane1`` is the fuse keep-out), and
runs/cdd_lane_routed.png the routed lane with its groups, drawn from the
first release run's lane DEF, which is this run's byte for byte. The IR
maps runs/ir_map_VDD.png and runs/ir_map_VSS.png are this run's.

Release bars and DRC seeds
--------------------------

The sign-off with the release bars ran at each level in the release run's
checkout, each with its own folder (``signoff run signoff/NAME.toml
--release -j 10 --out build/signoff-release/NAME``):

.. code-block:: text

   SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cdd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants count the design's own testbench alone, without
the lane bench (tb/lane_tb.sv). The lane's mutants then stand at 27 of 30
and 19 of 20, which meets the bars of 26 and 14. Survivors 1 and 32 are
caught by the lane bench, and 31 and control 102 are proved equal to the
original by ``make mutant-proofs``, as in release 1.1. The top stands at
29 of 30 and 19 of 20; its survivors, 5 and control 92, are caught by the
unit benches of ``make mutant-tests``. The top's equiv and rtl checks note
that 170 of 24,851 compare points, in the fold engines' Stokes units, rest
on 20,000 random cycles rather than a proof, as in the earlier runs.

The release bars took 30 minutes for the top and 14 for the lane. Their drc
checks, with the default seed, gave the release run's counts (444,082 and
28,681 markers in the rules that are not judged). The drc check passed on
seeds 7, 8 and 9 at each level (runs/drc-seeds-4.rst).
