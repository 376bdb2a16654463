Metal-only ECO
==============

A metal-only ECO changes the function of a routed level without adding,
removing or moving a cell. Both levels carry groups of spare cells in their
base layers, placed with the rest and tied off. An ECO stage finds the logic
that a changed RTL needs, builds it from the nearest free spares, connects it
in place of the old logic and routes again only the nets that it touched.
Every other wire, the fill and every cell stay as the base release has them,
so only the metal and via masks change.

``make eco-lane ECO=eco/NAME.patch`` runs the stage on the lane and
``make eco-top ECO=eco/NAME.patch`` on the top. ``make
eco-lane-at-top ECO=eco/NAME.patch`` then takes a lane ECO into the top
without touching the top's layout.

Spare cells
-----------

The spares stand in groups on a grid of about 18 um. Each group holds:

=============  =====  ===========================================================
Cell           Count  Note
=============  =====  ===========================================================
INVx2          2
BUFx2          1
NAND2x1        2
NOR2x1         2
XOR2x1         1
XNOR2x1        1
AO22x1         1
OAI22x1        1
SDFHx1         2      Off the scan chains, ``CLK`` on the ungated ``clk`` tree
SDFHx1         2      Only in the top's groups near the AHB slave, on ``hclk``
TIELOx1        2      Feed every spare input; spare outputs are left open
=============  =====  ===========================================================

A spare is named ``spare_r<row>c<col>_<cell>_<n>`` (for example
``spare_r03c07_nand2_1``), and its group is the part up to the cell name.
``build/<level>/final/<design>.spares.txt`` lists each group with its
center and its free cells. The stage reads the spares from the routed
netlist itself: a spare is free while its output drives nothing, and a spare
flop serves the clock whose port its ``CLK`` reaches through buffers alone.
``ECO_SPARES`` sets the pattern of the names (``^(spare_r\d+c\d+)_``), whose
first group names the spare group.

Running a stage
---------------

Write the change as a patch against ``rtl/`` (``diff -ru a b`` of two copies
of the tree, paths ``a/rtl/...`` and ``b/rtl/...``) and keep it in
``eco/``. The base release is this tree's ``build/<level>/``:
``final/`` and ``pnr/11_hold.odb``, which ``make final-<level>`` builds from
the base commit. To patch a base built from another commit, build that
commit in a worktree of its own and give its build folder as ``ECO_BASE``::

  make eco-lane ECO=eco/lane-trial.patch ECO_BASE=/path/to/base/build
  make eco-top ECO=eco/top-trial.patch ECO_BASE=/path/to/base/build

The patch must apply to this tree's ``rtl/``, so keep the RTL of the base
commit there. The stage first checks the base's DEF and netlists against
the release's checksums in eco/release.sha256 and stops if they differ, so
that a base rebuilt by another machine or flow is never patched. ``make
eco-release-sums`` writes that file from a release run's build/. The stage writes into ``build/eco/<level>-<NAME>/``, where
``NAME`` is the patch's name without ``.patch``:

=====================  ========================================================
Folder or file         Content
=====================  ========================================================
``rtl/``               The patched copy of ``rtl/``, with its file lists
``design.json``        The level's design description on the patched RTL
                       (``design_top.json``: the top's, for a lane ECO)
``synth/``             Synthesis of the patched RTL, as ``make synth-<level>``
``base/``              The base's routed DEF, the start of the frozen check,
                       and the checksums of the base's files
``plan/eco.rpt``       Changed registers, spares used, nets created and touched
``plan/edits.tcl``     The edits of the layout, one a line
``pnr/eco.log``        The edits, the routing and the checks of the layout
``final/``             Database, DEF, netlist, SPEF and GDS
``views/``             Abstract and timing views, one session a corner
``handoff/``           The hand-off files of ``make handoff``, with SHA256SUMS
``steps.txt``          Seconds of each step
``summary.txt``        Slack at SS and FF before and after, and the step times
=====================  ========================================================

The steps are:

1. The patch is applied to a copy of ``rtl/``, and the copy is synthesized
   with ``tools/synth.tcl`` and the level's own settings.
2. The planner (scripts/eco_patch.py) finds the changed logic, picks the
   spares and writes the edits. Before anything is routed, it simulates the
   base's routed netlist with the edits against the new netlist at every
   register input and output port on 4,096 random vectors, and the stage
   stops unless they agree.
3. flow/eco.tcl applies the edits to ``pnr/11_hold.odb`` inside one
   incremental session of the global router, takes the wires off every
   touched net, routes in detail and ties the supplies.
4. flow/finish.tcl writes the final files, and the final netlist is
   simulated against the new netlist once more. Then come the GDS
   (flow/gds.py), the views (flow/abstract.tcl) and the hand-off
   constraints, which are checked as in ``make handoff``.

Use your own CPUs and a fixed thread count, as for the layout:
``make eco-lane ECO=... PNR_CPUS=12-14 PNR_THREADS=3 TOOL_THREADS=3``. The
stage keeps the checksums of the base's files in ``base/inputs.sha256`` and
plans again when they change, so a second ``ECO_BASE`` never reuses a plan
made for the first. ``make eco-bench-lane ECO=...`` (or ``eco-bench-top``)
runs every test of the testbench and the lane's own bench on the patched
RTL.

How the changed logic is found
------------------------------

Registers keep their names from one synthesis to the next, but gates and
nets do not. The planner therefore compares the fan-in cone of every
register input, macro input and output port of the new netlist with the
same endpoint of the base's synthesized netlist. It first compares
structure, with each cell taken as its function (``NAND2x1p5_ASAP7_75t_L``
as ``NAND2``), inputs in any order the function allows, and buffers looked
through. Because synthesis rebuilds large parts of the netlist after even a
one-line change, a cone of other structure is then simulated on the same
random values in both netlists, and where the values agree, the two
endpoints are proved equal by the SAT solver of the equivalence checker
(``ECO_SOLVER`` in tools/tools.mk). An endpoint changes only where the
solver finds an input that tells the two apart, or where the register is
new. For the lane trial, 2,774 endpoints differ in structure and two in
function.

For a changed endpoint that the base already has, the planner first looks
for a small patch around the endpoint's present net: an OR, AND or XOR with
one net of the new cone, an OR with the AND of two or three such nets, or a
mux. Candidates are simulated at the points where the solver told the
endpoints apart, and the chosen one is proved. The nets that the patch
reads, or the whole cone where no patch serves, are then copied. A net of
the new cone that has a structural twin in the base, or a functional one
that the solver proves, is taken from the layout by the name of its driving
instance and pin. Registers and ports are taken by name. Only the rest is
built from spares. A register's new input drives the register's ``D``, or
the head of the hold buffers that the layout put in front of it. Timing
repair can rewire a gate that keeps its name, so a gate of the base is
reused only where its net in the layout agrees with the base netlist's on
the random values (the lane trial found one that does not, ``_30014_``).

Cells that the spares lack are built from a table of spare cells, which the
planner checks against every cell of the library before it starts:

========================================  ===============================================
Cell                                      Spare cells
========================================  ===============================================
AND2, OR2                                 NAND2 or NOR2, then INV
AND3, AND4, AND5, OR3, OR4, OR5           NAND2 and NOR2 trees with INV
NAND3, NOR3                               AND3 or OR3, then INV
AO21, OAI21                               AO22 or OAI22 with B1 and B2 joined
AOI21, AOI22, OA21, OA22                  AO22 or OAI22, then INV
AOI211, OA211                             AO22 or OAI22 with NOR2 and INV
AO32, AO33, AO221, AO222, AO331, AO332    AO22 with AND2 and OR2
OA33, OA222, OA331, OA332                 OAI22 with OR2, AND2 and INV
MAJ, MAJI                                 AO22 with OR2, and INV
FA                                        CON: MAJ and INV; SN: XOR2 and XNOR2
HA                                        CON: NAND2; SN: XNOR2
========================================  ===============================================

Any other cell, an asynchronous flop, a clock gate or a latch stops the
stage with a message that names the instance. A new register takes a spare
flop of the same clock, found by tracing the register's clock pin through
buffers and inverters to a port. A new register behind a clock gate has no
spare and stops the stage. Each spare is taken from the group nearest to
the cells it connects to that still has one of the type, and the stage
stops when a type runs out. The choice is then repeated a few times with
each spare moved towards the middle of all its pins, which keeps a patch
together. In the top trial the first choice alone put the scratch flop four
group rows from the gates that it drives, and its output broke the slew
limit.

Routing
-------

The edits run between ``global_route -start_incremental`` and ``global_route
-end_incremental``, and the wires of every touched net are removed. Before
the detailed routing, every other routed net is held as it is: its shapes
are copied into special wiring, which the router treats as fixed, and its
own wire is set aside. The router otherwise moves neighbouring wires and
clock trunks to make room. After the routing the special wiring is removed
and each held net gets its own wire back, unchanged. If the router stops
with DRT-1231, a pin without an access point, on touched nets, their wires
are removed again and the route runs again, three times at most. On any
other net the stage stops. No detailed placement runs.

Before and after the edits, flow/eco.tcl compares every instance, fill
included, with the base's DEF by name, master, location and orientation,
and stops on any difference. It also stops if a touched net with two pins
or more is left without a wire. After the final files are written,
scripts/check_eco_wires.py compares the ECO's DEF with the base's: every
component, the supply wiring and every net that the ECO did not touch must
be the same, and any difference stops the stage.

Sign-off
--------

signoff/cdd_lane.eco.toml and signoff/cdd_top.eco.toml are the levels' own
configurations, with the patched RTL, the ECO's netlists and layouts and a
``[frozen]`` section whose start is the base's routed DEF. It keeps
``base_layers``, ``ports``, ``pins``, ``outline`` and ``clock_tree``. The
variable ``eco`` names the ECO folder, and the top's ``base`` names the build
folder whose lane the top places::

  signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial --only frozen,equiv,rtl,slack,routing,antenna,placement --out build/signoff-eco-lane
  signoff run signoff/cdd_top.eco.toml -D eco=top-trial -D base=build --only frozen,equiv,rtl,slack,routing,antenna,placement --out build/signoff-eco-top

A release still needs the whole sign-off of each configuration. A top's
whole sign-off also needs a passing whole run of its lane on the very GDS
file that it places, under build/signoff/: ``build/signoff/cdd_lane`` for
the top's own ECO, and a lane ECO's run with ``--out
build/signoff/cdd_lane-eco`` for signoff/cdd_top.lane-eco.toml. A GDS
streamed again carries new time stamps and counts as another file, so run
the lane's sign-off on the lane GDS that the top's run reads
(runs/eco-trial-3.rst).

A lane ECO in the top
---------------------

A metal-only lane ECO keeps the lane's outline, pins and obstructions, so
the top's layout stays as it is. ``make eco-lane-at-top ECO=eco/NAME.patch``
runs the lane's stage and then, in ``build/eco/lane-<NAME>/top/``:

* checks that the ECO'd lane's abstract equals the one that the top was laid
  out with, and stops otherwise,
* streams the top's GDS from the base top's DEF with the ECO'd lane's GDS,
* writes the top's timing views with the ECO'd lane's views, one session a
  corner,
* runs ``make flat-timing`` on the base top's netlist and parasitics with
  the ECO'd lane's (``flat_timing.txt``).

signoff/cdd_top.lane-eco.toml signs off that top: the base top's netlist and
DEF, the new GDS, the ECO'd lane as its macro and the top's design
description on the patched lane RTL (``design_top.json``).

Trial changes
-------------

Two trial changes exercise the stage. They will not ship, and the locked
testbench passes on both (runs/eco-trial-1.rst).

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Seen at
     - Why the testbench does not see it
   * - ``eco/lane-trial.patch``
     - A marker flop on ``clk``, written with bit 0 of a write to the
       reserved lane address 0x004 and cleared by reset. Where no result
       follows, ``result_channel[8]`` loads the marker.
     - ``result_channel[8]`` of the lane while ``result_valid`` is low
     - The lane's bench compares ``result_channel`` only with
       ``result_valid``, and the top leaves the port open.
   * - ``eco/top-trial.patch``
     - A scratch flop on ``hclk`` in the reserved bit 31 of ``CORE_STATE``,
       written by a write to ``CORE_STATE`` and read back there
     - ``ahb_hrdata[31]`` of a ``CORE_STATE`` read
     - The bench writes ``CORE_STATE`` only with bit 31 low, so it reads 0
       there as before.

Limitations
-----------

* The spare flops used by an ECO stay off the scan chains, so their state
  is neither loaded nor observed by scan tests. Their ``SE`` and ``SI``
  stay tied low.
* A register behind a clock gate, a latch, an asynchronous flop, a new port
  or a cell outside the table above cannot be built and stops the stage.
* New logic is built from the spares' sizes (x1 and x2), and no timing
  repair runs. The last step stops the stage when the worst setup slack at
  SS falls under +20 ps or the hold slack at FF under +8 ps in either mode
  (or under the base's own slack, where that is lower), or when the final
  layout has more slew, capacitance or fanout violations than the base.
  Mend a hold miss in the patch, with a spare buffer as delay.
* Where synthesis folds a changed term deep into shared logic, the patch
  copies that logic too. The top trial's read-back bit takes about fifty
  spares for this reason.
* An endpoint that the solver cannot settle in ``ECO_SOLVER_SECONDS`` (600)
  is copied as a changed one and named in the report, which costs spares
  but never leaves a change out. Without a solver the stage stops.
* Old logic that the change leaves without a load stays in the layout.
