CI with the spare cells and the memory clock branch
===================================================

``.ci/run`` ran on a fresh clone of commit 9aed200 (the spare cells, the
memory clock branch, the ECO stage and the spare power report) with an
empty HOME and all 15 CPUs, while the release run of release 1.2 and the
lane's DRC seeds ran beside it, so the times are longer than on an idle
machine. The lane's placement now holds its 44 spare groups, which the
floorplan targets and the placed-lane equivalence took in:

.. code-block:: text

   sign-off function, lane          PASS        411s  exit 0
   sign-off function, top           PASS        645s  exit 0
   lane through global placement    PASS         45s  exit 0
   lane equivalence, placed         PASS         28s  exit 0
   floorplan targets                PASS          4s  exit 0
   early sign-off, lane             PASS        109s  exit 0
   early sign-off, top              PASS        101s  exit 0
   rotator proofs                   PASS        450s  exit 0
   fold proofs                      PASS        443s  exit 0
   ci: wall time 657 s, logs in build/ci
   ci: 16 passed, 0 failed

A second run, on a fresh clone of 4a81716, which adds the block views to
the top's layout stamps (1b78533) and the records, passed 16 of 16 steps in
696 s beside the ECO sign-off runs.
