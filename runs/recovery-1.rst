Area and power recovery
=======================

These runs decided the changes of release 1.1. Release 1.0's databases
(commit 2fc2cda) were tabled by unit first (doc/units-1.0.rst, ``make
unit-table``, with the sign-off's power check run again on them: lane
42.424 mW, top 187.089 mW, equal to the release run).

Hold and clock buffers
----------------------

``scripts/hold_buffer_causes.tcl`` timed each hold buffer's path at FF on
the release's extracted wires. The lane's 2,098 hold buffers split into
1,169 on memory inputs (584 endpoints), 702 on scan shift paths, 183 on
input ports and 44 between registers. The memories were clocked inside the
registers' spread (231 to 253 ps against 224 to 262 ps at SS) while their
Liberty asks about 40 ps of hold at every pin. The scan paths had 9 to
20 ps of their own, under the 20 ps margin of the repair at global
routing. The trials restarted from the release's ``8_scan.odb`` and were
judged at global routing:

.. list-table::
   :header-rows: 1

   * - Trial (lane, release netlist)
     - Hold buffers
     - Setup, SS (ps)
     - SLVT
     - Cells
   * - Release flow
     - 2,098
     - +19.8
     - 3.0%
     - 35,977
   * - Hold margins 5 and 12 ps
     - 1,381
     - +35.8
     - 3.4%
     - 35,260
   * - Memory clock gates fed one level up through a BUFx4
     - 1,198
     - +25.1
     - 2.9%
     - 34,900
   * - Memory clock gates held off the tree, hung two levels up
     - 1,489
     - +20.3
     - 3.7%
     - 35,380
   * - Both, with 16 ps of hold uncertainty at the port registers,
       the lead applied after setup repair
     - 920
     - +35.0
     - 3.3%
     - 34,811
   * - The same with SLVT given back to LVT above 50 ps of slack
     - 920
     - +34.9
     - 0.8%
     - 34,811

The last trial, routed in detail, signed off slack, clocks and electrical
with setup +48.7 ps and hold +8.18 ps at FF. The top with the same scripts
went from 1,014 to 386 hold buffers at +39.9 and +10.26 ps. A top tree with
the lane pins on its root, tried to make the tree shallower, left the
lanes 70 to 90 ps late and took 1,290 hold buffers, so it was dropped.

Register gating, inferred by synthesis in the lane, passed the
equivalence check but saved at most 0.15 mW a lane (41.975 against
42.125 mW at 16 bits a gate), so it was left out.

Recovered lane, whole sign-off
------------------------------

The lane with the four RTL changes of release 1.1 and the new layout steps
was signed off whole on a die derived at 53% (191.538 x 116.100 um), from
a working tree whose lane sources and layout scripts equal those of commit
3763c96, with the outline not yet frozen:

.. code-block:: text

   SIGNOFF FAIL cdd_lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=26877 die_area_um2=22238 cell_area_um2=4913.2 power_mw=36.525 setup_slack_ns=0.048728 hold_slack_ns=0.010977

The record check compares with runs/signoff.csv, which holds release
1.0's figures, and lock had no lock folder beside the working tree. Every
other check passed. The layout placed 29,778 cells.

Top faults on the new die
-------------------------

The first top on the new die (493.020 x 246.510 um) routed with 66 faults
in the router's own check: 22 bump pins not drawn and 44 minimum steps, all
on M9. The pins had been computed from the bumps' positions, half a
nanometre off the straps that the grid generator had put on the
manufacturing grid. The pins now copy the edges of the drawn straps
(commit 3b9fe0b), and the router's check found no fault.

The top's whole sign-off (commit 7fcfba3, outline not yet frozen) then
failed its grid check:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 192 s
           fail connected/VSS: 1 pins and shapes are cut off: Pad (1.080um, 227.339um) - (491.940um, 242.423um)

The grid generator ended VSS's M9 straps at 240.58 um, 3 um short of the
core's edge, so the northmost VSS Pad strap took no via. The Pad straps now
keep within both nets' M9 span, and a strap without a via stops the stage
(commit f257027, 790 vias against 711). That run was stopped after its
timing, power and bench checks had passed, so its IR and DRC figures were
not taken.

Not run here
------------

No whole sign-off of the top was completed on these runs; the release run
of release 1.1 (runs/signoff-release-2.rst) is the first.
