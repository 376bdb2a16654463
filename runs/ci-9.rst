CI with the per-corner hand-off constraints
===========================================

``.ci/run`` ran on a fresh clone of commit b213a84 (the hand-off writer and
check of 62f4e18 and their record) with an empty HOME and ``CI=true``, on
an idle machine. CI runs neither the hand-off nor its check, so the steps
are those of runs/ci-8.rst. 17 of 17 steps passed in 532 s:

.. code-block:: text

   sign-off function, lane          PASS        317s  exit 0
   sign-off function, top           PASS        532s  exit 0
   rotator proofs                   PASS        356s  exit 0
   fold proofs                      PASS        326s  exit 0
   reset benches                    PASS          3s  exit 0
   ci: wall time 532 s, logs in build/ci
   ci: 17 passed, 0 failed

The other twelve steps passed as before.
