IR drop of the top along its path
=================================

The top's third whole sign-off (commit e50a20d, signoff-top-3) left the
static IR drop open, at 19.1 mV (2.72%) on VDD and 20.6 mV (2.94%) on VSS,
both at ``u_lane1``, where the top's share is 2.0% (14.0 mV). This record
splits that run's drop along the path from the bumps to each lane.

You run the split with ``make ir-path``, which reads the IR files of
``build/signoff/cdd_top/ir`` (``IR_PATH_DIR`` names another folder) and
writes its tables to ``build/checks/ir_path.txt``. It takes the layer
resistances from the analysis script, the widths and via cuts from the
layout the analysis read, and the drop I*R of every edge of the current
file, then finds the potentials outward from the bump nodes. Every one of
the 599,757 VDD and 602,589 VSS via edges was matched to its cuts, and KVL
holds within 5.8 uV (VDD) and 6.1 uV (VSS) on every edge, against a limit of
10 uV. Each term is the share of the drop taken by one layer, weighted by
the current that reaches the lane through it. The terms add up to the drop
at the lane's pins, and each lane draws 91.15 mA, its power over the supply.
Both rails take 2.5 minutes on one core.

Largest term
------------

M8 is the largest term in every lane on both rails, and at ``u_lane1`` it is
8.08 mV (42%) on VDD and 11.01 mV (53%) on VSS.

.. code-block:: text

   VDD: worst lane u_lane1, 19.07 mV; largest term M8 lateral, 8.08 mV (42%)
   VSS: worst lane u_lane1, 20.60 mV; largest term M8 lateral, 11.01 mV (53%)

The analysis hangs each lane's current on one node of every M6 pin strap,
at the strap's center on the lane's vertical center line (x = 100.035 um in
``u_lane1``). That makes 21 nodes on VDD and 22 on VSS, as many as the
pins, but none at the other 71 M7 crossings of each strap. The M9 straps
that the analysis feeds are the ones under a pad, and the nearest VDD pad of
``u_lane1``, at (77.72, 51.36), lies 22.3 um west of that line. M9 runs
north to south, so most of the 91 mA crosses that distance on M8, whose straps
are 2.0 um wide every 6.0 um, 0.2 ohm for each um of strap.

The fuse keep-out adds to this on VSS. Every lane has two pads of each net
over it, one 22.3 um to one side of its center line and one 27.7 um to the
other, except ``u_lane1`` on VSS. Its pad at (127.72, 51.36) reaches 3.0 um
into the keep-out, which starts at x = 132.72 um, so it was dropped along
with the M9 below y = 80 um there. M8 accounts for 2.91 mV of the 4.95 mV
between ``u_lane1`` and ``u_lane3``, its mirror in the south row.

.. list-table:: Drop from the bumps to the lane, in mV
   :header-rows: 1

   * - Term
     - u_lane1 VDD
     - u_lane1 VSS
     - u_lane3 VSS
   * - M9 lateral
     - 1.78
     - 2.24
     - 1.72
   * - V8 vias (M8-M9)
     - 0.70
     - 0.89
     - 0.65
   * - M8 lateral
     - 8.08
     - 11.01
     - 8.11
   * - V7 vias (M7-M8)
     - 0.49
     - 0.69
     - 0.55
   * - M7 lateral
     - 1.78
     - 2.14
     - 1.59
   * - V6 vias (M6-M7)
     - 1.05
     - 1.58
     - 1.40
   * - M6 in the lane's pins
     - 5.18
     - 2.02
     - 1.63
   * - Pins to the lane node
     - 0.01
     - 0.01
     - 0.01
   * - Lane node, as the analysis reports it
     - 19.07
     - 20.60
     - 15.65

Since the current enters at the center line, 82% (VDD) and 83% (VSS) of it
passes the crossings within 2.7 um of that line. The busiest VDD crossing
carries 3.14 mA and the busiest VSS crossing 5.71 mA, each through 14 cuts
(224 and 408 uA a cut), where an even spread would give about 60 uA a
crossing.
On VDD the nearest M7 straps stand 0.472 um and 1.572 um from the feeding
node, so 0.16 um wide M6 of 1.12 and 3.73 ohm carries 2.17 mA on average
into it. This makes the M6 term 5.18 mV. On VSS the via of the straddling
strap, 0.222 um from the line, sits on the feeding node, and the M6 term is
2.02 mV.

What the numbers point to
-------------------------

``u_lane1`` has to lose 5.1 mV on VDD and 6.6 mV on VSS. The gains below
scale one term and hold the current paths, so they are upper bounds.

* M8 cannot be made wider. Its straps are at the layer's maximum width of
  2.0 um, and the 1.0 um between a VDD and a VSS strap is the spacing that
  the technology LEF asks of wide M8, so the M8 term falls only with a
  shorter way from a pad to the lane's center line. The lanes' center lines
  lie 152.685 um either side of the die's center, and the bump columns at
  odd multiples of 25 um from it, so every lane's center line is 22.3 um
  from one column and 27.7 um from the next. A bump grid shifted half a
  pitch in x would put a column 2.7 um from each center line, with a pad of
  each net over every lane, but only nine columns would fit the die instead
  of ten. That changes the bump map and has not been analyzed.
* The dropped VSS pad, moved 3.0 um west, would clear the keep-out and give
  ``u_lane1`` its second VSS pad. The other lanes reach 15.65 to 16.06 mV
  on VSS with two. More M8 under the keep-out is not possible, since M8 is
  full there too.
* Lane M6 pins 0.32 um wide would halve the M6 term, 2.6 mV off VDD and
  1.0 mV off VSS. Wider pins also hold more cut rows at each crossing, which
  the 0.16 um pins limit to two rows of seven.
* Twice the V6 cuts at the crossings by the center line would take 0.5 mV
  (VDD) and 0.8 mV (VSS), and they need the wider pins.
* More M9 straps of a pad's net under each pad act on M9 and V8 only, 2.5 mV
  (VDD) and 3.1 mV (VSS) together.

The pins and cuts together leave ``u_lane1`` at about 16.0 mV on VDD. On
VSS, with the moved pad, they would bring it to about where the other lanes
then stand, 14.1 to 14.5 mV. Both stay above 14.0 mV, so only a pad nearer
to each lane's center line, which acts on the largest term, closes the gap.

What was not checked
--------------------

These are estimates from one run's IR files, and no layout or sign-off was
run to confirm them. The split shares each node's drop in proportion to the
current on its feeding edges, so the totals are exact but the shares are a
convention. The analysis' node merging (10 routing pitches, at most 10 um)
is set in the script because no file gives it, and it is proved only by the
exact match of every via edge. The technology LEF holds no resistances, so
all come from the analysis script. The script failed, as it should, on a
current file cut in the middle of a row (``line 583737: unreadable row
M2,487.062``), on one cut at a row boundary (a cut of an M8-M9 via met no
node), on a missing file, and on a copy of the analysis script with M8 at
0.45 instead of 0.401 ohm, where KVL was off by 315 uV on one edge.

After the memory clock gates and the Pad straps
-----------------------------------------------

A later power and IR run of the top has the memory clocks gated, which
brings each lane to 42.47 mW and the top to 187.5 mW. Its grid also has a
Pad layer above M9: horizontal Pad straps, 12.5 to 16.6 um wide, between
the bump rows. The ``pad_strap_via`` joins them to the M9 straps below
with an M9 and a Pad square of 1.8 um and 8 x 8 V9 cuts of 40 nm. The
worst drop of that run is 1.63% (11.41 mV).

The split first stopped on the new layout with ``via pad_strap_via is
defined nowhere``, because it read only the vias of the ``VIAS`` section
that fit on one line. It now reads a via drawn with ``RECT`` or
``POLYGON`` shapes by counting the cuts on the cut layer and taking the
two layers it joins from the metal shapes. A via whose cuts are not on the
cut layer between those two fails. The resistances of Pad (0.401 ohm a
square) and V9 (6.3 ohm a cut) come from the analysis script, like the
others, and the report has two more terms, Pad lateral and V9 vias.

The analysis merges the shapes of a layer and slices them across the
layer's direction before it places nodes. On Pad the via squares on the
outermost M9 straps reach 0.82 um past the straps' ends (at x = 1.08 um on
VDD and x = 504.36 um on VSS), and on VSS a 2.14 um and a 10.36 um strap
touch and merge into one of 12.5 um, so the slices are not the straps.
The script slices such a layer in the same way, into 31 pieces on VDD and
32 on VSS, and a cut that lies outside the piece at its via's center is
merged within the piece that holds it. Every via edge was then matched to
its cuts, and KVL holds on every edge:

.. code-block:: text

   VDD: 577140 via edges matched to their cuts, 3566244 cuts in all
   VDD: largest KVL error 3.42 uV, on M6 (100.0890, 197.2230) to M6 (101.6610, 197.2230) (limit 10.0 uV)
   VSS: 573880 via edges matched to their cuts, 3594431 cuts in all
   VSS: largest KVL error 3.09 uV, on M6 (100.0890, 25.7730) to M6 (103.0110, 25.7730) (limit 10.0 uV)
   VDD: worst lane u_lane1, 11.41 mV; largest term M8 lateral, 3.63 mV (32%)
   VSS: worst lane u_lane1, 11.33 mV; largest term M8 lateral, 4.51 mV (40%)

You run it on such a run with ``IR_PATH_DIR`` set to the run's ``ir``
folder, and with ``IR_PATH_ARGS="--lane-lef ..."`` naming the lane view
that the analysis read. Each lane draws 60.68 mA, its power over the
supply, and both rails take about 2.2 minutes on one core.

.. list-table:: Drop from the bumps to u_lane1 with the Pad straps, in mV
   :header-rows: 1

   * - Term
     - VDD
     - VSS
   * - Pad lateral
     - 0.706
     - 1.360
   * - V9 vias (M9-Pad)
     - 0.082
     - 0.143
   * - M9 lateral
     - 1.119
     - 1.264
   * - V8 vias (M8-M9)
     - 0.357
     - 0.383
   * - M8 lateral
     - 3.629
     - 4.513
   * - V7 vias (M7-M8)
     - 0.283
     - 0.385
   * - M7 lateral
     - 1.307
     - 1.215
   * - V6 vias (M6-M7)
     - 0.709
     - 0.988
   * - M6 in the lane's pins
     - 3.210
     - 1.064
   * - Below M6 and through other macros
     - 0.009
     - 0.009
   * - Pins to the lane node
     - 0.006
     - 0.006
   * - Lane node, as the analysis reports it
     - 11.414
     - 11.326

M8 lateral is still the largest term on both rails, 32% of the drop on VDD
and 40% on VSS. On VDD the M6 in the lane's pins comes close behind it,
since none of the 21 feeding nodes has a V6 via on it, while on VSS all 22
have one.

The IR files of the third sign-off still give the same report, figure for
figure. The script failed, as it should, on a copy of the new layout
without the ``pad_strap_via`` definition (``via pad_strap_via is defined
nowhere``), on one with its cuts moved to V8 (``via pad_strap_via joins M9
and Pad but has cuts on V8, not V9``), and on one with a single cut taken
out of it, where 8 M9-Pad edges of the current file found no cuts. The
``POLYGON`` form was read only on small made-up shapes, because no via of
the layout uses it.
