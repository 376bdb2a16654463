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
``make eco-top ECO=eco/NAME.patch`` on the top, which places the lane ECO
of the same change. Without ``ECO``, both take ``RELEASE_ECO``
(eco/clear.patch), and ``make eco-signoff`` signs off release 1.3 from
them. ``make eco-lane-at-top ECO=eco/NAME.patch`` takes a lane ECO into the
top without touching the top's layout. Neither ``make signoff`` nor CI runs
an ECO stage.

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
                      (3 in groups with ``hclk`` flops)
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
``final/`` and ``pnr/11_hold.odb``, which the stage builds first with
``make final-<level>``. To patch a base built elsewhere, for example from
another commit in a worktree of its own, give its build folder as
``ECO_BASE``. The stage then only checks that base and never builds it::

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
                       and the checksums of the base's files (the top's
                       ``lane.sha256``: those of the lane ECO that it places)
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
   with ``tools/synth.tcl`` and the level's own settings. The top's stage
   first waits for the lane's stage of the same change and checks that the
   ECO'd lane's abstract equals the base lane's, with which the top was
   laid out. It stops if they differ. From then on the top's plan, routing,
   timing reports, slack stop and views read the ECO'd lane's views in
   ``build/eco/lane-<NAME>/views/``, and its GDS takes the ECO'd lane's.
   Where the change leaves the lane alone, the lane's stage edits nothing
   and writes the base lane's DEF again.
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

Signing off release 1.3
-----------------------

Release 1.3 is release 1.2 (commit 8ee1265) with the change in
``RELEASE_ECO`` made in metal only at both levels. The ECO stages check
their base against release 1.2's files, so they run only at a commit whose
rtl/ is release 1.2's, the last being 84ac9d9. From release 1.2.1 on,
eco/clear.patch applies to rtl/ with its reset mends, and the release 1.3
change awaits a base of its own. From a clean checkout of 84ac9d9 with
build/ empty, ``make signoff`` runs:

1. ``make final-lane final-top``, which builds release 1.2's layouts. The
   ECO stage checks them against eco/release.sha256 and stops if they
   differ.
2. The lane's ECO stage, and then the top's, which places the ECO'd lane.
3. The whole sign-off of signoff/cdd_lane.eco.toml, and then that of
   signoff/cdd_top.eco.toml, whose levels check reads the lane's run.
4. ``make eco-checks``, the project's checks of the ECO'd layouts.

Each step waits for the files that it reads, so ``make -j 4 signoff`` keeps
this order, and only one whole sign-off runs at a time. No file is copied
by hand. ``SIGNOFF_FLAGS=--record`` reaches both sign-offs. With ``ECO``
set, the same targets run on another change, and with ``ECO_BASE`` set, on
a base that is already built. The results of release 1.3 (``NAME`` is
``clear``) are:

.. list-table::
   :header-rows: 1

   * - Folder
     - Content
   * - ``build/cdd_lane/``, ``build/cdd_top/``
     - Release 1.2's layouts, the base of both ECOs
   * - ``build/eco/lane-<NAME>/``
     - The lane ECO (files as in the table above)
   * - ``build/eco/top-<NAME>/``
     - The top ECO, with the lane of ``build/eco/lane-<NAME>/`` placed
   * - ``build/signoff/cdd_lane-eco/``
     - The whole sign-off of the ECO'd lane
   * - ``build/signoff/cdd_top-eco/``
     - The whole sign-off of the ECO'd top
   * - ``build/eco/checks-<NAME>/``
     - The project's checks of the ECO'd layouts

``make eco-checks`` runs:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``eco-flat-timing``
     - Flat timing of the ECO'd top over the ECO'd lane's netlist and
       parasitics, at SS and FF in both modes (``flat_timing/``)
   * - ``eco-ir-maps``
     - IR drop maps from the top ECO's sign-off run (``ir/``)
   * - ``eco-figures-lane``, ``eco-figures-top``
     - Threshold mix, utilization, channels and clock of each ECO'd level
       (``figures/``)
   * - ``eco-check-bump-sources``
     - The committed feed points against the base top's bumps, which the
       ECO keeps with the rest of the supply wiring
   * - ``eco-scan-shift-lane``, ``eco-scan-shift-top``
     - Scan shift of the ECO'd netlists at 100 MHz on the base's chains,
       which the spare flops stay off (``scan/``)

Further checks of the change join ``make eco-checks`` as make targets named
in two variables. ``ECO_NETLIST_CHECKS`` takes checks of the ECO'd netlists,
such as a four-state reset check, and ``ECO_NETLISTS_lane`` and
``ECO_NETLISTS_top`` name those netlists (the top's with its lane).
``ECO_BENCHES`` takes benches of the change on the patched RTL in
``build/eco/<level>-<NAME>/rtl/``.

``make signoff`` runs the sign-offs and checks of the layouts that rtl/
gives, which ``make eco-signoff`` leaves out, into
``build/signoff/cdd_lane/``, ``build/signoff/cdd_top/`` and
``build/checks/``. ``make ir-maps`` and
``make eco-ir-maps`` run the whole sign-offs first. To map a run that is
already there, clear the target that writes it, for example ``make
eco-ir-maps ECO_SIGNOFF_RUNS= ECO_IR_RUN=build/signoff-xyz`` (``SIGNOFF_RUNS``
and ``IR_RUN`` for ``make ir-maps``).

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
for a patch at one input of the gate that drives the endpoint, where that
gate drives nothing else: the input's net is ANDed or ORed with one net, and
the gate's other inputs stay as they are. Of the inputs that serve, it takes
the one with the fewest gates back to a register, so a late path through
the gate keeps its length. The fold's sticky flag, behind a gate whose other
input is the end of a saturating adder, is patched that way. This patch is
chosen by random simulation of the layout's netlist, and it is proved by
the stage's own simulation of the edited layout and by the sign-off's
equivalence check. Otherwise the planner looks for a small patch around the
endpoint's present net: an OR, AND or XOR with one net of the new cone, an
OR with the AND of two or three such nets, or a mux that takes a net where
another is high or low. Where none serves, it tries an AND with the OR of
one net with another or with the AND of two (a register that a new term
clears unless its own event comes), built as one AO22 behind the present
net. A patch may also read a net of the base's own cone that the layout
still drives. A net that the patched RTL names and keeps (``(* keep *)``)
is offered to every endpoint, also where synthesis built the endpoint
without it, and a patch may set the present net with one kept net and
clear it with another. Write a change that alters a state machine's
decisions that way, as one term that sets and one that clears, so that the
machine itself is not copied. Candidates are simulated at the points where the solver told
the endpoints apart, and the chosen one is proved. The nets that the patch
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

No timing repair runs after the ECO, so the planner buffers what a x1
spare or flop cannot drive. A spare net with more than ten loads
(``--fanout-limit``) is split: its loads are halved along the longer side
of their spread until each part has ten or fewer, each part gets a spare
buffer near its middle, and the buffers hang on one more buffer near the
driver. A gate's or flop's net whose loads spread over more than 60 um
(``--source-reach``) is split the same way once, and a net of the layout
whose new loads lie farther than that from its driver drives them through
a spare buffer within 30 um of the driver, where one is left, so that a
flop's weak output sees a short wire. Where a type runs out near a patch,
another spare stands in for it with its other inputs on the group's tie
net: an OAI22 for a NAND2, an XNOR2 or a NOR2 for an inverter.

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
variable ``eco`` names the ECO, and in the top's configuration ``base``
names the base's build folder, ``lane_eco`` the lane ECO that the top
places (``build/eco/lane-$eco``) and ``lane_run`` that lane's whole sign-off
run (``build/signoff/cdd_lane-eco``)::

  signoff run signoff/cdd_lane.eco.toml -D eco=lane-trial --only frozen,equiv,rtl,slack,routing,antenna,placement --out build/signoff-eco-lane
  signoff run signoff/cdd_top.eco.toml -D eco=top-trial -D base=build --only frozen,equiv,rtl,slack,routing,antenna,placement --out build/signoff-eco-top

A release still needs the whole sign-off of each configuration, which
``make eco-signoff-lane`` and ``make eco-signoff-top`` run in that order. A
top's whole sign-off also needs a passing whole run of its lane on the very
GDS file that it places. The top's ECO configuration reads it from
``lane_run`` alone, and signoff/cdd_top.toml and
signoff/cdd_top.lane-eco.toml from build/signoff/ (``build/signoff/cdd_lane``
and ``build/signoff/cdd_lane-eco``). flow/gds.py writes every time stamp
of the GDS as zero, so two merges of one DEF give the same bytes and a lane
streamed again still matches its run.

Reset check
-----------

The four-state reset check runs on the ECO's netlists too, the top's with
four copies of the lane's. For the two trials::

  make xcheck-netlist XCHECK_TOP_NETLIST=build/eco/top-top-trial/final/cdd_top.v \
    XCHECK_LANE_NETLIST=build/eco/lane-lane-trial/final/cdd_lane.v XCHECK_OUT=build/xcheck/trial

Pair a lane ECO alone with the base top's netlist
(build/cdd_top/final/cdd_top.v) and a top ECO alone with the base lane's.

The cells are modelled in four states from the kit's Liberty functions, as
for the scan shift test. From an all-X start, with the scan inputs,
``scan_en`` and ``test_mode`` held at 0, the check applies both resets and
fails if ``ingest_ready``, ``readout_valid``, ``readout_last``,
``ahb_hreadyout`` or ``ahb_hresp`` is unknown in the last 16 core cycles of
reset or the 1,200 after it. ``scan_out`` is printed but not checked. In
a netlist it is the output of each chain's last flop, and for 15 of the 20
chains that flop holds a register that is still unknown after reset. These
registers are unknown in the RTL as well, where ``scan_out`` is tied low.

A lane ECO in the top
---------------------

A metal-only lane ECO keeps the lane's outline, pins and obstructions, so
the top's layout stays as it is. ``make eco-top`` places the lane ECO of the
same change in the top's own ECO. For a change of the lane alone, ``make
eco-lane-at-top ECO=eco/NAME.patch`` runs the lane's stage and then, in
``build/eco/lane-<NAME>/top/``:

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

Release 1.3: CLEAR
------------------

Release 1.3 adds CLEAR, bit 2 of ``COMMAND``, which clears the sticky
``STATUS`` bits while the beams run (doc/interface.rst, "Commands"). It is
built as ``eco/clear.patch`` on the layouts of release 1.2, at both levels,
with rtl/ left as release 1.2's up to commit 84ac9d9. The patch now applies
to the RTL of release 1.2.1. The change, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Change
   * - ``u_ahb_slave``
     - ``hclk``
     - A ``COMMAND`` write is legal with exactly one of bits 0 to 2 set. A
       CLEAR leaves as a status request (kind 3) with the new flag
       ``request_clear``.
   * - ``u_config_cdc``
     - ``hclk``
     - ``held_clear``, a new register loaded with ``request_clear`` at each
       request launch, as ``held_kind`` is. It has no reset, so a fabric
       reset cannot change it while the core may still take the request.
   * - ``u_config_core``
     - ``clk``
     - ``clear`` is ``action_start`` of a status request with
       ``held_clear`` set. ``status_clear``, a new register, takes it, and
       in the next edge loads ``cfg_valid`` (all four lanes),
       ``cfg_address`` (0x002) and ``cfg_data[2:0]`` (0b100), opens
       ``u_data_gate`` for that load, and clears ``saturated_seen`` and the
       folds' flags. The request ends as a status request does, with
       ``action_done`` in the next cycle.
   * - ``u_fold0`` to ``u_fold3``
     - ``clk``
     - ``saturated``, the beam's sticky flag that feeds ``saturated_seen``
       and nothing else, is cleared by ``status_clear`` unless an addition
       clamps in the same edge. The header's bit comes from
       ``integration_saturated``, which the change does not touch.
   * - ``u_control`` (lane)
     - ``clk``
     - Bit 2 of a write to address 0x002 gives ``status_clear``. APPLY and
       START keep their decode, since the top writes one command bit at a
       time.
   * - ``u_ingest`` (lane)
     - ``clk``
     - ``status_format_error`` and ``status_span_error`` are cleared by
       ``status_clear`` unless their event comes in the same edge.

The new registers are ``held_clear`` and ``status_clear``. ``held_clear``
is built from a spare ``hclk`` flop of a group near the AHB slave and keeps
its value through a multiplexer at its ``D`` input. ``status_clear`` is a
spare ``clk`` flop near the configuration logic that holds a one-cycle
pulse. Both are on the ungated branch, so no clock gate is added.
``status_clear`` gives the clear a whole cycle from a register to reach
the lane port registers and the fold engines, which lie up to 130 um away,
through spare buffers, where a combinational net from the handshake's
registers did not meet setup.
Every other change is logic in front of existing registers. Each of those
is on an ungated branch, except ``cfg_address`` and ``cfg_data``, whose
gate ``u_data_gate`` the change opens in the clearing cycle. The other
registers behind that gate load their usual step values then, which no
strobe takes.
``saturated_seen`` clears in the same edge as the fold's flags and ignores
them in that edge, so a saturation clamped in the clearing edge reaches it
one cycle later and is not lost.

The top writes a whole word to the lane port at every step of APPLY and
START (``cfg_data`` 0x1 and 0x2), and a seed beat goes to another address,
so bit 2 is never left over from a CLEAR. The other holding registers have
no reset either, so a fabric reset changes none of them while the core may
still take a request.

Release 1.3 is the ECO'd top with four ECO'd lanes. Neither ECO'd level
works with the other level of release 1.2: a 1.2 lane ignores bit 2, and a
1.2 top never sends it.

The fold engines and ``saturated_seen`` take the clear one core cycle after
the core takes the request, and each lane two cycles later, through the
registers at both ends of the configuration port. The response
then needs the acknowledge to pass the fabric's two-flop synchronizer, and a
``STATUS`` read after the response needs a new request to pass the core's,
so a read always finds the bits cleared.

Crossing
~~~~~~~~

``held_clear`` crosses from ``hclk`` to ``clk`` as the other holding
registers do. It is written only at a request launch, which waits for an
idle handshake, and it is read only in the cycle of ``action_start``, after
the core's request synchronizer has risen. The ECO configurations list it
as a qualified crossing with that reason. The path from ``held_clear``
through ``clear`` to ``status_clear`` is bounded
by the constraint on every ``hclk`` to ``clk`` path, one core period without
clock latency, so it is timed at 888.89 ps.

Timing
~~~~~~

The new core paths start at the handshake's registers (``request_sync``,
``armed``, ``busy``, ``acknowledge``) and at ``held_clear``, and end at
``status_clear``. From ``status_clear``, a whole cycle reaches the
configuration port registers, the enable of ``u_data_gate``,
``saturated_seen`` and the four ``saturated`` registers of the fold across
the die. In the lane the new paths run from
the configuration port registers to two status registers, a few gates
each. The planner buffers the long and heavily loaded nets (see "How the
changed logic is found"). Hold at FF is checked on every new path. The
stage stops where setup at SS falls under +20 ps or hold at FF under +8 ps.

Status
~~~~~~

The lane's ECO passes its stage (five spare cells, setup at SS +26.9 ps in
the stage's report) and the whole sign-off of signoff/cdd_lane.eco.toml,
with setup at SS +43.5 ps and hold at FF +10.1 ps. The top's ECO does not
close yet. Its patch takes 123 to 231 spare cells, depending on the form of
the change, where the groups within about 40 um of the configuration logic
hold about 130 of the types it needs, so the spares spread and the patch
misses setup or the slew limit (runs/eco-clear-1.rst). Release 1.3 is
therefore not built. Release 1.2.1's new layouts replace release 1.2's, so
the ECO of this change needs a new base, and the spare figures above hold
for release 1.2's layouts only.

Test
~~~~

``held_clear``, ``status_clear`` and any other spare flop that the change
uses stay off the scan chains, as every spare does, so scan neither loads
nor observes them. doc/integration.rst lists them with the faults that scan
therefore does not reach. The CLEAR tests, written from doc/interface.rst, are in tests/clear/
and run on the patched RTL and on the ECO'd netlists.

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
