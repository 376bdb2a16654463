CI with the hold repair on the routed layout
============================================

``.ci/run`` ran on a fresh clone of commit 8ee1265 (release 1.2, which
adds the hold repair stage) with an empty HOME and ``CI=true``, while the
release run of release 1.2 and the top's DRC seeds ran beside it, so the
times are longer than on an idle machine. The steps do not reach the
routed layout, so the new stage is exercised by the release run
(runs/release-4.rst), not by CI.

.. code-block:: text

   lock                             PASS          1s  exit 0
   model                            PASS          3s  exit 0
   unit benches                     PASS          8s  exit 0
   sign-off function, lane          PASS        520s  exit 0
   sign-off function, top           PASS        743s  exit 0
   lane through global placement    PASS         54s  exit 0
   lane equivalence, synthesized    PASS         25s  exit 0
   lane equivalence, placed         PASS         27s  exit 0
   floorplan targets                PASS          4s  exit 0
   early sign-off, lane             PASS        123s  exit 0
   top synthesis                    PASS         27s  exit 0
   early sign-off, top              PASS        110s  exit 0
   rotator proofs                   PASS        485s  exit 0
   fold proofs                      PASS        474s  exit 0
   mutant tests                     PASS          3s  exit 0
   mutant proofs                    PASS         61s  exit 0
   ci: wall time 743 s, logs in build/ci
   ci: 16 passed, 0 failed

A second run, on a fresh clone of 6164a29 (release 1.2's records, the plan
and README figures from its release run, the tools note of the hold repair
and the release checksums for ECOs), passed 16 of 16 steps in 496 s beside
the whole sign-off of the top with the ECO'd lane.
