Third whole sign-off of the top
===============================

The top was signed off whole on the route-4 layout (commit e50a20d), whose
M7 straps over the lanes are 0.544 um wide, beside the lane's passing run
(signoff-lane-3). 28 checks passed. The static IR drop stays open.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.7243 % (at most 2), 19.1 mV at u_lane1 (100.035, 60.873)
           fail drop/VSS: 2.9426 % (at most 2), 20.6 mV at u_lane1 (100.035, 60.873)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN cdd_top (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2
     - This run
   * - Setup slack, SS
     - +41.1 ps
     - +39.4 ps
   * - Hold slack, FF / SS
     - +8.8 ps / +24.9 ps
     - +9.4 ps / +24.7 ps
   * - Power at the workload (TT)
     - 292.6 mW
     - 292.6 mW
   * - Static IR drop, VDD / VSS
     - 2.18% / 2.55%
     - 2.72% / 2.94%
   * - DRC markers in judged rules
     - 495 (M7.W.2)
     - 0
   * - Mutants caught, all / control
     - 96.7% / 95%
     - 96.7% / 95%

The narrower M7 over the lanes cleared DRC and raised the drop at the lanes'
centers by about 4 mV. The IR maps (``make ir-maps``) of this run:

.. code-block:: text

   part                                VDD                  VSS
   u_lane0 N             18.89 mV  2.699 %    16.06 mV  2.294 %
   u_lane1 FS            19.07 mV  2.724 %    20.60 mV  2.943 %
   u_lane2 FN            18.50 mV  2.643 %    15.86 mV  2.266 %
   u_lane3 S             18.33 mV  2.619 %    15.65 mV  2.236 %
   top outside lanes      9.97 mV  1.424 %    11.45 mV  1.635 %

   Worst lane placement: u_lane1 (FS, south-west), 20.60 mV (2.943 %) on VSS

What is left to try for the drop: wider M6 pins in the lane, which carry
current across each lane at the top; a redistribution layer above M9; or a
different share of the 2.4% between the levels, since the lane uses 0.35% of
its 0.4%.
