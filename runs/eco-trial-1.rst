Metal-only ECO trials on both levels
====================================

Two trial changes, one a level, went through the ECO stage of doc/eco.rst
on routed bases that carry spare groups (44 groups in the lane, 48 in the
top). The bases were built from the RTL of release 1.1 with the spares in
their layout, in a worktree of their own, and given as ``ECO_BASE``. Their
synthesized netlists are byte for byte those of this tree. Neither change
will ship.

* ``eco/lane-trial.patch`` adds a marker flop on ``clk``, written with bit 0
  of a write to the reserved lane address 0x004, and loads it into
  ``result_channel[8]`` where no result follows.
* ``eco/top-trial.patch`` adds a scratch flop on ``hclk`` in the reserved
  bit 31 of ``CORE_STATE``, written by a write to ``CORE_STATE`` and read back
  there.

The commands were::

  make eco-lane ECO=eco/lane-trial.patch ECO_BASE=$BASE PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  make eco-top ECO=eco/top-trial.patch ECO_BASE=$BASE PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  make eco-lane-at-top ECO=eco/lane-trial.patch ECO_BASE=$BASE PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  make eco-bench-lane ECO=eco/lane-trial.patch ECO_BASE=$BASE
  make eco-bench-top ECO=eco/top-trial.patch ECO_BASE=$BASE
  signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial -j 3 --only frozen,equiv,rtl,slack,routing,antenna,placement --out build/signoff-eco-lane
  signoff run signoff/cdd_top.eco.toml -D eco=top-trial -D base=$BASE -j 3 --only frozen,equiv,rtl,slack,routing,antenna,placement --out build/signoff-eco-top
  signoff run signoff/cdd_top.lane-eco.toml -D eco=lane-trial -D base=$BASE -j 3 --only slack,placement --out build/signoff-eco-lane-at-top
  LANE_FINAL=$BASE/cdd_lane/final TOP_FINAL=$BASE/cdd_top/final make flat-timing CHECKS_OUT=$PWD/build/eco/flat-base FLAT_OUT=$PWD/build/eco/flat-base/flat_timing

Changed logic
-------------

Synthesis of the patched RTL rebuilt a large part of each netlist. In the
lane 2,774 of 7,606 endpoints have a cone of other structure than in the
base, and in the top 3,278 of 9,482. Random simulation set all but a few
apart, and the solver proved the rest equal to the base in one or two runs
of 40 to 75 s each. Two endpoints changed at each level:

======  ==================================  ================  ==========================
Level   Endpoint                            Kind              Patch
======  ==================================  ================  ==========================
lane    ``channel_marker/D``                new register      spare flop and its cone
lane    ``u_output.result_channel[8]/D``    changed register  mux around the present net
top     ``u_config_regs.scratch/D``         new register      spare ``hclk`` flop and its cone
top     ``u_ahb_slave.hrdata[31]/D``        changed register  OR with the AND of two nets
======  ==================================  ================  ==========================

The top's patch reads a part of the read-data mux that synthesis built with
the scratch bit inside, so 18 of its cells are copied with it.

===========================  ====================  ====================
Figure                       Lane                  Top
===========================  ====================  ====================
Spare cells used             25                    51
Spare flops                  1 (``clk``)           1 (``hclk``)
Spare gates                  10 INV, 7 NOR2,       22 INV, 13 NOR2,
                             4 NAND2, 2 AO22,      6 NAND2, 5 OAI22,
                             1 OAI22               4 AO22
Nets created                 25                    51
Nets rerouted                53                    108
Router rounds, violations    1, 0                  1, 0
Instances, unchanged         86,075                95,938
===========================  ====================  ====================

The report of each patch, with every spare and net, is
``build/eco/<level>-<NAME>/plan/eco.rpt``.

Faults found on the way
-----------------------

The first planning of the lane trial on the spare base failed its own
check: the random simulation of the edited layout netlist differed from the
new netlist at ``u_output.result_channel[8]/D``. The planner had taken the
layout's gate ``_30014_`` for the base netlist's gate of that name, which
timing repair had rewired to the complement. A base gate is now reused only
where its layout net agrees with the base netlist on the random values, and
the report names the gates left out.

The first routing stopped with ODB-0372, since the spares' tie nets are
dont_touch. The edit now lifts dont_touch on the instance and the old net
for the move alone.

In the first top patch the scratch flop sat in group r05c11, four group
rows from the gates that it drives, and the final report showed five slew
violations, up to 360 ps against 320, on its output and those gates. The
spares are now chosen again with each moved towards the middle of its pins.
The flop moved to r09c12, the violations went, and the summary step now
stops the stage when the layout has more limit violations than the base.
The lane's patch lies in 8 groups of rows 0 to 2 and the top's in 16 groups
of rows 5 to 10.

Results
-------

Slack is in ps, before (the spare base) and after the ECO, from each
level's final report.

=====================  ======  ======  ======  ======
Figure                 Lane            Top
---------------------  --------------  --------------
\                      Base    ECO     Base    ECO
=====================  ======  ======  ======  ======
Setup, SS              43.7    43.7    52.5    52.5
Hold, SS               29.5    29.5    24.0    24.0
Setup, FF              194.1   194.0   250.0   250.0
Hold, FF               9.2     9.2     10.1    10.1
Setup, SS, shift       4158.9  4154.5  4649.3  4649.3
Limit violations       0       0       0       0
=====================  ======  ======  ======  ======

Seconds of each step, on three CPUs, from the last run of each stage
(``steps.txt``; the final databases and netlists of these runs are byte for
byte those that the sign-off checked below):

==========  ====  ===
Step        Lane  Top
==========  ====  ===
synthesis   28    21
plan        81    103
route       8     23
final       17    23
gds         4     11
views       10    20
handoff     32    40
all         180   241
==========  ====  ===

The sign-off checks of each ECO configuration, with ``--only
frozen,equiv,rtl,slack,routing,antenna,placement``:

=========  =============================  ============================
Check      Lane (build/signoff-eco-lane)  Top (build/signoff-eco-top)
=========  =============================  ============================
frozen     PASS, 5 of 5                   PASS, 5 of 5
equiv      PASS, 6 of 6                   PASS, 6 of 6
rtl        PASS, 6 of 6                   PASS, 7 of 7
slack      PASS, 36 of 36                 PASS, 45 of 45
routing    PASS, 5 of 5                   PASS, 5 of 5
placement  PASS, 4 of 4                   PASS, 4 of 4
antenna    N/A, the kit has no rules      N/A, the kit has no rules
=========  =============================  ============================

The verdict of such a run is SIGNOFF PARTIAL, since the other checks were
left out. The lane's run took 440 s and the top's 843 s on three CPUs. The
top's rtl check notes that 169 of 24,850 compare points, in the fold
engines' Stokes units, rest on random cycles rather than a proof.

The locked testbench passed on both patched trees, all eleven tests of
``cdd_tb`` and the lane's own bench (``make eco-bench-lane``, ``make
eco-bench-top``). A scratch bench outside the project showed each change at
the ports: on the top, a write of 0x8000_0000 to ``CORE_STATE`` reads back
as 0x8000_0000 (0x0000_0000 on the release RTL), and on the lane,
``result_channel[8]`` follows the value written to 0x004 while
``result_valid`` is low (x on the release RTL, whose register is not reset).

Each check of the stage was seen to fail once on a bad input: the
simulation with two AO22 inputs swapped in the edits (two endpoints
differ), the place check with one fill cell moved by 54 nm in the base's
list (the stage stops before any edit), the summary with a setup slack of
-3.2 ps and four limit violations, and the decomposition table with a wrong
AO32 row.

Lane ECO in the top
-------------------

``make eco-lane-at-top`` found the ECO'd lane's abstract equal to the
base's, streamed the top's GDS with the ECO'd lane and wrote the top's
views with the ECO'd lane's, in 27 s. Flat timing over the base top and
the ECO'd lane (34 s) passed in both modes at both corners, with the same
worst slack as over the base lane (build/eco/flat-base), since no path
through the patch is near critical:

==========================  ==========  =========
Flat timing, func mode      Base lane   ECO lane
==========================  ==========  =========
Setup, SS                   +33.33      +33.33
Hold, SS                    +24.02      +24.02
Setup, FF                   +256.56     +256.56
Hold, FF                    +9.25       +9.25
Drivers without a load      3,079       2,979
==========================  ==========  =========

The hundred drivers fewer are the spare outputs that the patch uses, 25 in
each of the four lanes. signoff/cdd_top.lane-eco.toml with ``--only
slack,placement`` passed both (45 of 45 and 4 of 4,
build/signoff-eco-lane-at-top).

Not checked
-----------

The whole sign-off of either ECO configuration was not run, nor the scan
shift test: the spare flops that the trials use stay off the chains. The
top's configuration with the ECO'd lane ran its slack and placement checks
alone. The check that every touched net has a wire, and the second route
after DRT-1231, never came into play.
