Closing the top's IR drop
=========================

The top's third whole sign-off (signoff-top-3, commit e50a20d) left its
static IR drop at 2.72% on VDD and 2.94% on VSS at ``u_lane1``, against the
top's 2.0% share. These runs took it under the share in two steps: the
memory clocks were gated, which cut the peak power by a third, and Pad
straps were added above M9, which took part of the lateral current off M8.
Each run below is a sign-off run with ``--only power,ir`` on the layout
named, each with its own output folder.

Memory clocks
-------------

The 48 memories' Liberty charges a whole access on every edge of the clock
pin, selected or not. In signoff-top-3 every memory drew 3.2 mW (6.2 mW for
a register file) at the workload, 176 mW of the 292.6 mW, whatever its
access rate. Each memory wrapper now gates its macro's clock with the access
request (commit f655aea), and the flow sets each gate beside its memory's
clock pin (commit 23e63d6).

.. code-block:: text

   lane-ir (lane, gated memory clocks)
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=42.547

==========================  ==============  ==============
Lane figure                 signoff-lane-3  lane-ir
==========================  ==============  ==============
Workload power              63.8 mW         42.5 mW
Memory power                37.7 mW         16.4 mW
Static IR drop in the lane  0.35%           0.35%
==========================  ==============  ==============

The lane's own drop did not move, because it is set by the rails beside the
clock buffers and the FFT's registers, not by the memories.

Two top runs failed to give a figure and are kept for their cause.

* top-ir: the top counted each lane at 0 mW (power_mw=17.35), because the
  lane's last whole sign-off was on another GDS. A lane counts with the power
  of its own whole run on the same layout, so every top run needs the
  lane's whole run first.
* top-ir2: the extraction stopped (``syntax error`` in TT.spef, after 209
  ``cannot order`` warnings on lane pin nets). The top's layout was older
  than the lane's abstract, which had been rebuilt with the memories a halo
  apart (runs/markers-1.rst), so the top's wires missed the lane's pins.
  Rebuilding the top from the new abstract cleared it.

Pad straps
----------

The split of the drop in runs/ir-path-1.rst showed M8 lateral as the
largest term at every lane. The grid now carries a VDD and a VSS strap on
the Pad layer in each of the five gaps between the bump rows, 12.5 to
16.6 um wide and 3 um apart, joined to every M9 strap of its net beneath it.
The kit's via rule for V9 draws 32 nm cuts, which the deck forbids, so the
via is drawn in flow/top/pdn.tcl with 40 nm cuts. Pad leaves the fuse
keep-out as M9 does. The GDS merge maps Pad to 96/0, which the platform's
layer map lacks, since the reader otherwise dropped the straps.

.. code-block:: text

   top-ir-pad (top on the gated lane, Pad straps)
   PASS  power        4 of 4 items passed
           note: each cdd_lane counts with the 42.47 mW of its own run
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row cdd_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row cdd_top:ir:drop/VSS: remove the row
   figures: power_mw=187.48

Both drops passed, and only the pending rows failed, which were then
removed.

==========================  ===============  ===============
Top figure                  signoff-top-3    top-ir-pad
==========================  ===============  ===============
Workload power              292.6 mW         187.5 mW
Fold bank power (8)         25.4 mW          5.5 mW
Drop on VDD at ``u_lane1``  19.1 mV (2.72%)  11.4 mV (1.63%)
Drop on VSS at ``u_lane1``  20.6 mV (2.94%)  11.3 mV (1.62%)
==========================  ===============  ===============

Scaling signoff-top-3's drop by the lanes' power alone gives about 13.7 mV
on VSS, so the Pad straps took about 2.4 mV of the remainder. The Pad vias
of this run were 8 by 8 cuts every 2.5 um along each crossing. The router's
check then marked the 0.7 um gaps between their Pad shapes inside each
strap (38 markers), so the committed grid draws one via that spans the
strap's width (commit 2fc2cda), which routes with no marker. The whole
sign-off runs give the drop of that grid.

Not checked here
----------------

These runs checked power and IR alone. DRC and LVS of the Pad straps were
left to the whole sign-off runs of the closing commit.
