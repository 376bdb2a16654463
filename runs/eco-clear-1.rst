Release 1.3's CLEAR as a metal-only ECO: first tries
====================================================

``eco/clear.patch`` adds the CLEAR command of release 1.3 (doc/interface.rst,
"Commands") to release 1.2's RTL, and the ECO stage builds it on the spare
cells of release 1.2's routed layouts (commit 8ee1265, whose DEF and
netlists match eco/release.sha256). Every try below ran in build/ of this
tree with::

  make eco-top ECO=eco/clear.patch PNR_CPUS=11-14 PNR_THREADS=4 TOOL_THREADS=4

which runs the lane's stage first and places the ECO'd lane in the top.
Each try changed the planner (scripts/eco_patch.py), the patch, or both,
for the cause that the one before showed. None of them changed the base
layers: every routed try kept all 86,263 components of the lane and all
96,246 of the top, and every untouched net's wires (scripts/check_eco_wires.py).

The lane
--------

The lane's change clears two status registers. Its first plan used the
patch forms of release 1.2's stage, which had to copy the status logic, and
its second put five spare cells behind the format check, which left the
worst setup at +14.3 ps, under the stage's +20 ps stop. The planner now
patches one input of the gate that drives a register where that serves,
and builds a register that a new term clears unless its own event comes
as one AO22 behind its present net. The lane's stage then passes:

==================  ======  ======
Figure              Base    ECO
==================  ======  ======
Setup, SS (ps)      40.9    26.9
Hold, SS (ps)       29.1    29.1
Setup, FF (ps)      195.0   195.0
Hold, FF (ps)       10.2    10.2
Limit violations    0       0
Spare cells used    -       5 (1 AO22, 2 INV, 2 NAND2) and buffers
==================  ======  ======

The worst path after the ECO ends at ``u_ingest.status_format_error``
through the new AO22 (70.8 ps at SS). The CLEAR benches of the lane pass on
the ECO'd lane's netlist (``make clear-lane-bench-netlist``, 5 s and 4 s),
and fail on release 1.2's lane netlist, whose status output never falls
after a CLEAR.

The whole sign-off of the lane's ECO configuration then ran on this lane
(``signoff run signoff/cdd_lane.eco.toml -D eco=clear -j 4 --out
build/signoff/cdd_lane-eco``, 14 minutes, without ``--record``)::

   SIGNOFF PASS cdd_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change of the base layers, ports, pins, outline
or clock tree (no cell added, removed, moved or resized; 13 nets routed
again). The goals of the configuration passed, 6 of 6.

==============================  =============
Figure                          cdd_lane-eco
==============================  =============
Setup at SS, func               +43.5 ps
Hold at FF, func and shift      +10.1 ps
Power at the workload           36.80 mW
IR drop                         0.216%
Coverage, lines and branches    99.8%, 99.6%
Mutants                         29 of 30, 19 of 20
Benches                         the lane's own, and the CLEAR bench's edge
                                and commands runs, on the patched RTL and
                                both netlists (gatesim, 22 of 22)
==============================  =============

The sign-off's setup figure is 16.6 ps better than the stage's own report,
which times the layout with the flow's extraction.

The top
-------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - Release 1.2's planner
     - 336 spares needed; NAND2 ran out. The fold's sticky flags were copied
       whole (about 50 cells each), with their saturating adders.
   * - 2
     - Patch forms: a mux on a low select, an AND with the OR of two nets,
       terms from the base's own cone
     - 139 spares. Setup -751 ps, 83 limit violations: the clear term drove
       28 loads across the middle of the die from one x1 gate (slew 1,245
       ps against 320).
   * - 3
     - Spare buffers behind a net of more than six loads
     - Setup -87.9 ps, 30 violations: the fold's patch put three gates
       behind the end of its saturating adder.
   * - 4
     - A patch at one input of the gate that drives a register (the fold's
       hold term), proved by the solver
     - Setup -96.3 ps, 68 violations: three levels of buffers on the clear
       term, and flop outputs of the AHB slave driving new loads 50 to 96
       um away.
   * - 5
     - Buffers beside far drivers of the layout
     - All 49 spare buffers taken, many far from their drivers; setup
       -402.9 ps.
   * - 6
     - Stand-ins (an OAI22 for a NAND2, an XNOR2 or NOR2 for an inverter, an
       XOR2 for a buffer); buffers beside a driver only
     - Setup -88.2 ps, 25 violations, on the clear term's path to
       ``cfg_valid``.
   * - 7
     - ``status_clear``, a register, takes the clear to the folds
     - Setup -458 ps: the AHB slave's state machine, copied through the
       changed command check, ran about 20 spare stages from
       ``ahb_hwdata``.
   * - 8
     - The AHB change written as two kept nets (``clear_launch``, and a
       refusal in the core); kept nets offered to every endpoint
     - Setup -874 ps: the core's refusal reached ``lanes_enabled``, whose
       cone was copied.
   * - 9
     - Both terms in the AHB slave (``clear_launch``, ``clear_refused``),
       patched as a set and a clear in front of each register
     - Setup -412 ps: the crossing path from ``held_kind`` through the
       combinational clear to the lane port registers, through XOR2
       stand-ins driving ten loads.
   * - 10
     - ``status_clear`` drives every clearing load, from a register
     - All spare buffers taken by the splitting of spread nets (over 30 um).
   * - 11
     - Splitting only over 60 um; no XOR2 as a buffer
     - 196 spares; setup -1,048 ps, 153 violations, on the AHB slave's
       ``phase[0]``, copied through 22 spare stages from ``ahb_hwdata``.
   * - 12
     - The two kept nets tried before any other form
     - The same plan: the kept nets do not match ``phase`` (below).
   * - 13
     - The AHB change written plainly again (the exactly-one check and the
       kind of a CLEAR), with ``status_clear`` driving every clearing load
     - 175 spares (32 buffers); setup -75.3 ps, on a copied path from
       ``armed`` to ``cfg_valid``, and 44 limit violations, the worst a
       gate of the layout (``_32013_``) driving new loads far away (slew
       495 ps). The best of the tries, and the form that eco/clear.patch
       keeps.
   * - 14
     - The form of tries 9 to 12 with the fabric reset in both kept nets
       (``eco/clear-kept.patch``)
     - The state machine is no longer copied: ``phase``, ``request`` and
       ``hresp`` take a set and a clear term each. 205 spares; setup -150.8
       ps, on the copied term of ``cfg_valid``.
   * - 15
     - ``status_clear`` overrides the lane port registers after every other
       assignment, so their terms are ``status_clear`` alone
     - Setup -477 ps: the cone of ``held_clear``'s input, built from
       groups up to 150 um west of the AHB slave, with buffers between
       them; 73 limit violations.

Try 14 showed why the kept nets did not match the state machine before:
the slave's registers take the fabric reset synchronously, and a kept
term without the reset sets a bit that the reset holds low. With
``rst_n`` in both terms the planner matches every state bit.
``eco/clear-kept.patch`` keeps the form of tries 14 and 15, the start for
the next tries.

Why the top does not close
--------------------------

The change patches 36 or more registers of the top: twelve bits of
``cfg_address``, three of ``cfg_data`` and four of ``cfg_valid`` to send the
CLEAR to the lanes, four ``saturated_seen`` and four fold flags, the AHB
slave's state, response and request registers, and the two new registers.
Even where each is one term, the patch takes 123 to 196 spare cells with
their buffers, and the groups within about 40 um of the configuration logic
and the AHB slave hold about 130 cells of the types that it needs (two
NAND2, two NOR2, two inverters, one buffer and one AO22 a group). The
planner then takes spares from groups 50 to 100 um away, and their wires
break the slew limit and lengthen the paths, on the hclk side as on the
clk side.

The AHB slave's state machine was the largest part. Release 1.2 and the
patched RTL of tries 9 to 12 give its three state bits the same values in
every reachable state, and two kept nets then set and clear each bit. But
synthesis gives the three unreachable codes, and other unreachable
combinations of the slave's registers, other values in the two netlists,
and the planner compares the endpoints in every state, so the solver's
points fall there and no patch of two terms matches. A trial that limited
the state bits to their five codes in the planner's simulation and proof
still found such points, and was not kept. The state machine is then
copied, through 20 or more spare stages from ``ahb_hwdata``. With the
reset in the kept terms (try 14) it is no longer copied, but the patch
still takes about 200 spares, and what remains is the supply near the
configuration logic.

Next steps: a planner that compares the state machine only over its
reachable codes (or an RTL that names every code), one that patches a
shared net once (the command check) in place of each register behind it,
and spares that follow a timing-driven choice rather than the nearest free
one. Each changes the planner, not the base layers.

What was run and what was not
-----------------------------

The CLEAR benches pass on the patched RTL (``make eco-clear-bench``, 6 of 6
runs) and the locked testbench passes on it (``make eco-bench-top``, 11 of
11 runs and the lane's bench). The lane's ECO'd netlist passes the lane's
CLEAR benches (``make clear-lane-bench-netlist``). The whole sign-off of the
lane's ECO configuration ran on the lane above and passed. Nothing of the top's ECO was signed off, and
no flat timing, IR map, scan shift or four-state check of an ECO'd top ran.
