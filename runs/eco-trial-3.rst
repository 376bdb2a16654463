Metal-only ECO trials on the layout of release 1.2
==================================================

The two trial changes of runs/eco-trial-1.rst went through the ECO stage
once more, on the layout of commit 8ee1265, which adds the hold repair on
the routed layout (runs/hold-stage-1.rst) and whose release run is
runs/release-4.rst. The lane's layout is the same as in
runs/eco-trial-2.rst byte for byte; the top's has 373 more hold buffers.
The stage now reads its base from ``pnr/11_hold.odb`` and takes its
held-net routing from flow/held_route.tcl, shared with the hold stage.
Neither change will ship, and neither is in rtl/.

The base databases are those of build/ at 8ee1265, whose DEF and netlists
match eco/release.sha256 (written by ``make eco-release-sums`` and checked
against the release run, runs/release-4.rst). The commands, with the
sign-off checks on two jobs each::

  make eco-release-sums
  make eco-lane ECO=eco/lane-trial.patch PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3
  make eco-top ECO=eco/top-trial.patch PNR_CPUS=11-14 PNR_THREADS=4 TOOL_THREADS=4
  make eco-lane-at-top ECO=eco/lane-trial.patch PNR_CPUS=11-14 PNR_THREADS=4 TOOL_THREADS=4
  signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial --only frozen,equiv,rtl,slack,routing,placement,structure -j 2 --out build/signoff-eco-lane3
  signoff run signoff/cdd_top.eco.toml -D eco=top-trial -D base=build --only frozen,equiv,rtl,slack,routing,placement,structure -j 2 --out build/signoff-eco-top3

The spares, the routing and the timing
--------------------------------------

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
     - 1 on ``hclk`` (``spare_r07c12_hflop_0``)
   * - Spare gates
     - 10 INV, 7 NOR2, 4 NAND2, 2 AO22, 1 OAI22
     - 22 INV, 13 NOR2, 6 NAND2, 5 OAI22, 4 AO22
   * - Nets created, pins attached
     - 25, 71
     - 51, 149
   * - Nets rerouted
     - 53
     - 107
   * - Untouched nets held while routing
     - 32,751
     - 33,482
   * - Router rounds, violations
     - 1, 0
     - 1, 0
   * - Untouched wires and cells as in the base (scripts/check_eco_wires.py)
     - 32,773 nets, 86,263 components
     - 33,578 nets, 96,246 components

Slack from each level's final report, in ps, before and after:

=====================  ======  ======  ======  ======
Figure                 Lane            Top
---------------------  --------------  --------------
\                      Base    ECO     Base    ECO
=====================  ======  ======  ======  ======
Setup, SS              40.9    40.9    35.9    35.9
Hold, SS               29.1    29.1    35.2    35.2
Setup, FF              195.0   194.7   250.4   250.4
Hold, FF               10.2    10.2    14.9    14.9
Setup, SS, shift       4151.4  4143.2  4655.6  4655.6
Hold, FF, shift        10.2    10.2    14.9    14.9
Limit violations       0       0       0       0
=====================  ======  ======  ======  ======

Seconds of each step (``steps.txt``; the lane's synthesis and patch were
kept from runs/eco-trial-2.rst, since the patch and the RTL are the same):

==============  ============  ===
Step            Lane          Top
==============  ============  ===
synthesis       27 (kept)     25
plan            103           120
route           14            40
final           25            33
gds             4             9
views           14            28
handoff         34            46
==============  ============  ===

The lane change in the top
--------------------------

``make eco-lane-at-top`` merged the top's GDS again from the top's DEF with
the ECO'd lane's GDS (10 s), wrote the top's three timing views with the
lane's new views (19 s) and ran flat timing of the top over the ECO'd
lane's netlist and parasitics (42 s): PASS, with setup +35.86 ps at SS and
hold +11.61 ps at FF, as for the base lane (runs/hold-stage-1.rst). The
top's DEF and netlist are not written again, so they keep their
checksums, and the lane's abstract is unchanged.

Sign-off
--------

=========  =================================  =================================
Check      Lane (build/signoff-eco-lane3)     Top (build/signoff-eco-top3)
=========  =================================  =================================
frozen     PASS, 5 of 5                       PASS, 5 of 5
equiv      PASS, 6 of 6                       PASS, 6 of 6
rtl        PASS, 6 of 6                       PASS, 7 of 7
slack      PASS, 36 of 36                     PASS, 45 of 45
routing    PASS, 5 of 5                       PASS, 5 of 5
placement  PASS, 4 of 4                       PASS, 4 of 4
structure  PASS, 7 of 7                       PASS, 7 of 7
=========  =================================  =================================

The top's ECO configuration then ran its whole sign-off on this layout
(``signoff run signoff/cdd_top.eco.toml -D eco=top-trial -D base=build
-j 10 --record --out build/signoff-eco-top-whole``). The first run failed
one check, levels: build/ held no whole run of the lane on that lane GDS,
which is the release run's layout but had been written again in build/
with other time stamps, and without it the lanes' power was left out (14.9
mW). The release run's lane GDS (8bc48f3e) and its lane sign-off were
copied into build/, ``--only levels`` then passed, and the second whole
run, 31 minutes, gave SIGNOFF PASS and wrote the ``cdd_top-eco`` rows of
runs/signoff.csv::

   SIGNOFF PASS cdd_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

In it the frozen check found no change of the base layers, ports, pins,
outline or clock tree. Setup at SS is +40.4 ps and hold at FF +14.7 ps, as
in the release run, the power 162.1 mW with the four lanes, line and
branch coverage of the patched RTL 99.8% and 99.6%, and the mutants 29 of
30 and 19 of 20.

The lane's ECO configuration ran its whole sign-off again on the ECO'd lane
of this trial (``signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial
-j 10 --record --out build/signoff/cdd_lane-eco``, 18 minutes), so that the
top's run below finds a run of the lane on the same GDS::

   SIGNOFF PASS cdd_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of the base layers, ports, pins, outline
or clock tree. Setup at SS is +44.7 ps (the base lane +50.0 ps), hold at FF
+10.1 ps, the power 36.8 mW, line and branch coverage of the patched RTL
99.7% and 99.5%, and the mutants 28 of 30 and 19 of 20.

The top with the ECO'd lane then ran its whole sign-off
(``signoff run signoff/cdd_top.lane-eco.toml -D eco=lane-trial -D
base=build -j 10 --record --out build/signoff-lane-eco-top-whole``, 25
minutes). Its levels check found the lane run above (``build/signoff/
cdd_lane-eco/report.json says PASS``), and it wrote the
``cdd_top-lane-eco`` rows of runs/signoff.csv::

   SIGNOFF PASS cdd_top-lane-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's DEF and netlist are the release's, its GDS holds the ECO'd lane,
and it is timed with the ECO'd lane's new views: setup at SS +40.4 ps and
hold at FF +14.7 ps, as with the release lane, the power 162.1 mW, and the
mutants 29 of 30 and 19 of 20. Flat timing over the ECO'd lane's netlist
and parasitics is the one above (+35.86 and +11.61 ps). So a metal-only
change to the lane costs the top a new GDS merge, new timing views and a
whole sign-off, and leaves its layout as it is.

Every ECO configuration of both trials therefore ends in SIGNOFF PASS on
the layout of release 1.2. Nothing of either trial is in rtl/.
