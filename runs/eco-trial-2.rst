Metal-only ECO trials on the release 1.2 layout
===============================================

The two trial changes of runs/eco-trial-1.rst went through the ECO stage
again, on the layout of the first release run of release 1.2
(runs/release-3.rst), which the stage checked against eco/release.sha256.
The top's first trial of this kind ran on the candidate's top, which was
stale (runs/release-3.rst), and was run again on the release run's top;
the figures below are from that second run. The lane's base is the same
in both. This stage holds every untouched
net while it routes and compares every untouched wire with the base
afterwards. Neither change will ship, and neither is in rtl/.

The commands, on CPUs 12 to 14 with three threads::

  make eco-release-sums
  make eco-lane ECO=eco/lane-trial.patch PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  make eco-top ECO=eco/top-trial.patch PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  make eco-lane-at-top ECO=eco/lane-trial.patch PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial --only frozen,equiv,rtl,slack,routing,placement,structure -j 2 --out build/signoff-eco-lane
  signoff run signoff/cdd_top.eco.toml -D eco=top-trial -D base=build --only frozen,equiv,rtl,slack,routing,placement,structure -j 2 --out build/signoff-eco-top

The spares, the routing and the timing
--------------------------------------

Each change alters two endpoints, as on the spare base of the first trial:
a new register and the register that shows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Changed endpoints
     - ``channel_marker/D`` (new), ``u_output.result_channel[8]/D``
     - ``u_config_regs.scratch/D`` (new), ``u_ahb_slave.hrdata[31]/D``
   * - Spare cells used
     - 25, in 8 groups
     - 51, in 12 groups
   * - Spare flops
     - 1 on ``clk`` (``spare_r01c08_flop_0``)
     - 1 on ``hclk``
   * - Spare gates
     - 10 INV, 7 NOR2, 4 NAND2, 2 AO22, 1 OAI22
     - 22 INV, 13 NOR2, 6 NAND2, 5 OAI22, 4 AO22
   * - Nets created, pins attached
     - 25, 71
     - 51, 149
   * - Nets rerouted
     - 53
     - 107
   * - Untouched nets held
     - 32,751
     - 33,109
   * - Router rounds, violations
     - 1, 0
     - 1, 0
   * - Untouched wires and cells as in the base
     - 32,773 nets, 86,263 components
     - 33,205 nets, 95,800 components

Slack from each level's final report, in ps, before and after:

=====================  ======  ======  ======  ======
Figure                 Lane            Top
---------------------  --------------  --------------
\                      Base    ECO     Base    ECO
=====================  ======  ======  ======  ======
Setup, SS              40.9    40.9    35.1    35.1
Hold, SS               29.1    29.1    26.9    26.9
Setup, FF              195.0   194.7   250.4   250.4
Hold, FF               10.2    10.2    5.0     5.0
Setup, SS, shift       4151.4  4143.2  4655.6  4655.6
Hold, FF, shift        10.2    10.2    5.0     5.0
Limit violations       0       0       0       0
=====================  ======  ======  ======  ======

Seconds of each step (``steps.txt``):

==============  ====  ===
Step            Lane  Top
==============  ====  ===
synthesis       27    25
plan            96    139
route           13    31
final           22    33
gds             4     9
views           11    28
handoff         32    46
all             205   312
==============  ====  ===

The lane change in the top
--------------------------

``make eco-lane-at-top`` found the ECO'd lane's abstract equal to the one
that the top was laid out with, merged the top's GDS again from the release
run's top DEF with the ECO'd lane's GDS (19 s), wrote the top's three
timing views with the lane's new views (32 s) and ran flat timing of the
top over the ECO'd lane's netlist and parasitics (71 s): setup +35.13 ps
at SS and hold +5.02 ps at FF, as for the release run's layout with the
base lane. The top's DEF and netlist are not written again, so they keep
the release run's checksums.

The stage keeps the base's own slack where that is under the release
margins, so the top's trial passed with the release run's +5.0 ps of hold
at FF, which it did not lower.

Sign-off
--------

The ECO configurations' checks of a metal-only change ran with ``--only``
on both trials:

=========  =================================  =================================
Check      Lane (build/signoff-eco-lane)      Top (build/signoff-eco-top2)
=========  =================================  =================================
frozen     PASS, 5 of 5                       PASS, 5 of 5
equiv      PASS, 6 of 6                       PASS, 6 of 6
rtl        PASS, 6 of 6                       PASS, 7 of 7
slack      PASS, 36 of 36                     PASS, 45 of 45
routing    PASS, 5 of 5                       PASS, 5 of 5
placement  PASS, 4 of 4                       PASS, 4 of 4
structure  PASS, 7 of 7                       PASS, 7 of 7
=========  =================================  =================================

The lane's ECO configuration then ran its whole sign-off
(``signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial -j 10 --out
build/signoff-eco-lane-whole``, 20 minutes). Every check passed but
record, which found no row for ``cdd_lane-eco`` in runs/signoff.csv. The
run was repeated with ``--record``, which wrote those rows (committed), and
gave SIGNOFF PASS::

   SIGNOFF PASS cdd_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In it the frozen check found no change of the base layers, ports, pins,
outline or clock tree. Setup at SS is +44.7 ps (the base lane +50.0 ps),
hold at FF +10.1 ps, the power 36.8 mW, line and branch coverage of the
patched RTL 99.7% and 99.5%, and the mutants 27 of 30 and 19 of 20.

Not run: the whole sign-off of the top's ECO configuration and of the top
with the ECO'd lane (``signoff/cdd_top.lane-eco.toml``). The top's
release layout misses the +8 ps hold margin, and both are to run on the
layout of release 1.2.
