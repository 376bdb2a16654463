Lane sign-off with gated memory clocks
======================================

The lane was signed off whole on the gated memory clocks (commits f655aea
and 23e63d6) with its memories a halo apart (commit f96d306), to give the
top its power and to see the change at every check. The run ended FAIL on
two checks, and a third figure showed a fault that no check of this run
judged.

.. code-block:: text

   FAIL  lock         1 of 2 items passed
           fail files: 2 of 2 locked files are missing or changed: signoff/cdd_lane.limits.toml, signoff/cdd_top.limits.toml
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       14 of 15 items passed
           fail power_mw: 42.473, recorded as 63.807 (within 1.28)
   figures: ... die_area_um2=23578 ... power_mw=42.473 ... setup_slack_ns=0.051773 hold_slack_ns=0.006026
   SIGNOFF FAIL cdd_lane (not signed off): 27 passed; failed: lock, record

Causes and fixes:

* lock: the locked limits had gained the die-area goal of the RTL freeze,
  and the project's copies were older. They were copied again (commit
  aeebf1c).
* record: the workload power fell by a third with the gated memory clocks,
  as intended. The next whole run renews runs/signoff.csv with ``--record``.
* The die was 198.018 um wide, two sites more than the freeze outline of
  197.910 um, because the floorplan sized the core from the utilization and
  the new clock gates and reset mux cells made the scan netlist larger. The
  limits now hold the outline as a goal (at most 23,566 um2), so both
  levels take the frozen outline from their settings (commit 2fc2cda), and
  the lane's utilization is then 53.03%.

=====================  ==============  ======================
Figure                 signoff-lane-3  This run
=====================  ==============  ======================
Setup slack, SS        +48.6 ps        +51.8 ps
Hold slack, FF         +11.7 ps        +6.0 ps (a port path)
Workload power         63.8 mW         42.5 mW
Static IR drop         0.35%           0.35%
Mutants caught         26/30, 19/20    26/30, 19/20
=====================  ==============  ======================

The worst hold path runs from the input ``cfg_data[29]``, whose budget
starts at the mean clock arrival, so flat timing at the top gives it the
top's clock-to-output as well. The worst memory pin keeps 13.3 ps at FF
behind its clock gate.
