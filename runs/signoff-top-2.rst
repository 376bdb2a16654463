Second whole sign-off of the top
================================

The top was signed off whole again on the route-3 layout (commit 53eef29),
after the fixes of signoff-top-1 and beside the lane's passing run
(signoff-lane-3). 27 checks passed. DRC failed on one new rule and the
static IR drop stayed open.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
           note: listed with a reason, and not verified: other/rst_n
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.175 % (at most 2), 15.2 mV at u_lane1 (100.035, 60.873)
           fail drop/VSS: 2.5511 % (at most 2), 17.9 mV at u_lane1 (100.035, 60.873)
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 495 of 'Max. horizontal width of M7 : 640nm' at (120.73, 59.58) in cdd_top, ...
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL cdd_top (not signed off): 27 passed; failed: drc; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-1
     - This run
   * - Setup slack, SS
     - +100.7 ps
     - +41.1 ps
   * - Hold slack, FF
     - +9.5 ps
     - +8.8 ps
   * - Power at the workload (TT)
     - 293.0 mW
     - 292.6 mW
   * - Static IR drop, worst rail
     - 10.7%
     - 2.55%
   * - DRC markers in judged rules
     - 13,308 (M4.W.3)
     - 495 (M7.W.2)
   * - Clock latency, skew
     - 324 ps, 38 ps
     - 321 ps, 45 ps

The M4.W.3 markers are gone with the three-width pads on the lanes' memory
bars. The new M7.W.2 markers are the 1.0 um M7 straps over the lanes, wider
than the rule's 0.64 um; commit e50a20d makes them 0.544 um. Setup slack fell
from +100.7 to +41.1 ps on paths of the fold's Stokes products, which the
wider mesh changed in placement and routing; the top keeps its target.

The IR maps of this run (``make ir-maps``) name ``u_lane1`` as the worst
lane placement, 2.55% on VSS against 1.97% to 1.98% for the other three
lanes, and 1.45% for the top's own cells.
