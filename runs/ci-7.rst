CI with the steps of release 1.3's change
=========================================

``.ci/run`` ran on fresh clones with an empty HOME and ``CI=true``. CI now
applies eco/clear.patch to a copy of rtl/ and runs the locked testbench on
the patched RTL at both levels, and the CLEAR benches of tests/clear/ on
it. Its steps do not reach a routed layout, so the ECO stages are run
outside CI (runs/eco-clear-1.rst).

On commit aef1d4b, beside the lane ECO's whole sign-off on other CPUs:
19 of 19 steps passed in 676 s. On commit 79070d4, which keeps the plain
form of the AHB change in the patch, on an idle machine:

.. code-block:: text

   sign-off function, lane          PASS        242s  exit 0
   sign-off function, top           PASS        472s  exit 0
   rotator proofs                   PASS        253s  exit 0
   fold proofs                      PASS        264s  exit 0
   release patch, lane bench        PASS         13s  exit 0
   release patch, top bench         PASS         12s  exit 0
   release patch, CLEAR benches     PASS          6s  exit 0
   ci: wall time 472 s, logs in build/ci
   ci: 19 passed, 0 failed

On commit cb58c10, whose later changes are records and the second form
of the patch, eco/clear-kept.patch, which CI does not read: 19 of 19 steps
passed in 454 s.

The other twelve steps passed as before (lock, model, unit benches, the
lane through global placement, its equivalence checks and floorplan
targets, the early sign-offs, top synthesis and the mutant tests and
proofs).
