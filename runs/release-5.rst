Release 1.2.1
=============

Release 1.2.1 is release 1.2 with the three reset faults of
runs/resets-1.rst mended in rtl/. One ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean clone of commit 81bce42 with build/ empty, an empty HOME
and the environment cleared, in 89 minutes. Both levels gave SIGNOFF PASS.
The project's checks then stopped in flat timing with a script error
(``can't read "flow_dir"`` at every corner and mode), because the top's
layout settings now name the pin table by the layout scripts' folder, which
flat timing did not set. Commit 8a3d08a mends the script; flat timing, the
IR maps, the design figures and the bump sources check then ran at 8a3d08a
on the same build and passed. 8a3d08a changes no input of the layout or of
the sign-offs.

A first release run at 0154a5c also passed at both levels, but its top had
396 of its 428 pins moved within their edges, because the pin placer
follows the netlist. It was not released. 81bce42 places every top pin as
release 1.2's abstract has it (flow/top/pin_places.tcl, from
scripts/pin_table.py).

Results
-------

.. code-block:: text

   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   reset bench: 4 of 4 on the RTL, 4 of 4 on the routed netlists (core_edge 237 s, core_short 220 s)
   XCHECK PASS (unit bench and routed netlists)
   SCAN PASS (lane and top, 20 chains at 100 MHz)
   flat timing: PASS (8a3d08a)
   design figures: cdd_lane PASS, 0 failed; cdd_top PASS, 0 failed (8a3d08a)
   bump sources: PASS, 38 bumps (608 points) (8a3d08a)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Setup at SS, lane / top / flat
     - +50.0 / +40.4 / +35.9 ps
     - +50.0 / +38.3 / +31.8 ps
   * - Hold at FF, lane / top / flat
     - +10.1 / +14.7 / +11.6 ps
     - +10.1 / +14.0 / +11.6 ps
   * - Reset synchronizer to port, SS func (flat)
     - no such path
     - ``ingest<b>_ready`` +98.8 ps, ``readout_valid`` +121.1 ps, AHB
       outputs +1,290.5 ps
   * - Reset synchronizer to port, FF func hold (flat)
     - no such path
     - +101.5 ps, +116.9 ps, +190.7 ps
   * - Power at the workload, lane / top with lanes
     - 36.8 / 162.1 mW
     - 36.8 / 162.1 mW
   * - IR at peak, lane + top at ``u_lane1``
     - 0.22% + 1.37% = 1.58%
     - 0.22% + 1.37% = 1.58%
   * - Top cells with spares, spare cells, spare groups
     - 31,469, 762, 49 (9 with ``hclk`` flops)
     - 30,885, 711, 46 (7 with ``hclk`` flops)
   * - SLVT share, top own / with lanes
     - 0.8% / 1.0%
     - 1.7% / 1.2%
   * - Top utilization after routing
     - 53.6%
     - 53.4%
   * - Mutants, lane / top (whole sign-off)
     - 28 of 30, 19 of 20 / 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 / 29 of 30, 19 of 20
   * - Coverage, lines and branches, lane / top
     - 99.8%, 99.6% / 99.8%, 99.6%
     - 99.8%, 99.6% / 99.8%, 99.6%

The lane is release 1.2's byte for byte: DEF c197deba67e9f951, netlist
7e043e3e79c04206 and ``cdd_lane.lef`` d944c74a0991e6ad, and its sign-off
figures are release 1.2's. The top's ``cdd_top.lef`` is release 1.2's byte
for byte (17e4105ed9b182a5), so the outline and pins are unchanged, and
its 38 bumps match the committed feed points. Its DEF is a149a866ab069cc8
and its netlist a649779cf019362c; a build of the same commit in the
working tree gave the same DEF.

The hold repair on the routed top found +9.5 ps against its 12 ps margin,
added 458 buffers, moved two of them (``hold3979``, ``hold4114``) out of the
held wires that shut in their pins, and routed 947 nets in one round with
0 violations, ending at +14.8 ps on extraction.

Release bars and hand-off
-------------------------

``signoff run signoff/cdd_top.toml --release -j 8 --out
build/signoff-release/cdd_top`` in the release clone:

.. code-block:: text

   SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants, by the design's own testbench alone, are 29 of 30 and 19 of
20. The lane's, with the same options:

.. code-block:: text

   SIGNOFF PASS cdd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants by the design's own testbench are 27 of 30 and 19 of 20, as at
release 1.2.

``make handoff`` then built and checked the lane's files, whose DEF is
c197deba67e9f951 as above. The top's stopped at the check of its plain
constraints, which times each mode at each corner with the constraints as
written and as plain SDC:

.. code-block:: text

   FAIL shift slow: setup 1216.01 and 1217.28 ps, hold 34.30 and 34.30 ps (original and plain; apart by 1.264, at most 1)
   FAIL shift fast: setup 1607.49 and 1606.19 ps, hold 14.84 and 14.84 ps (original and plain; apart by 1.303, at most 1)
   PASS shift typical: setup 1467.21 and 1467.69 ps, hold 22.33 and 22.33 ps (original and plain; apart by 0.474, at most 1)

Functional mode passes at every corner. The plain SDC refers each clock's
port budgets to one register for all three corners, where the original
picks the register nearest each corner's mean, and such registers differ
by a picosecond or two. Flat timing of the release layouts names the
worst shift setup path at both corners: ``hresetn`` to ``ahb_hresp``
(+1,216.0 ps at SS, +1,607.5 ps at FF), a port-to-port path through the
bypassed fabric reset synchronizer that only release 1.2.1 has. Both its
ends count from the reference register, so the choice of that register is
the likely cause of the gap; this was not traced, and no mend was tried. The item stands in signoff/pending, and the top's
hand-off of 1.2.1 is not built.

Not run
-------

No further DRC seeds ran; the DRC figures are the sign-off's own sample
(48 of 240 windows in the lane, 250 of 1,250 in the top). ``make
memory-clock-top`` ran on the working tree's build of 81bce42, whose top
DEF is the release run's byte for byte, and passed: the memory clock leads
the top's registers by 92.4 to 94.4 ps at SS and 37.2 to 39.4 ps at FF,
with 21.2 ps of slew at most at TT and 187.3 ps of setup into the memories
at SS. The lane's figures are release 1.2's, whose lane this is.
