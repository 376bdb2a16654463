CI with the reset benches
=========================

``.ci/run`` ran on a fresh clone of commit 0154a5c with an empty HOME and
``CI=true``, beside the layout and lane sign-off of the release run
(runs/release-5.rst) on CPUs 0 to 3. CI no longer runs the release 1.3
patch's benches, since make signoff and CI leave the ECO out, and gains
the reset benches of tests/resets/ on rtl/. 17 of 17 steps passed in
506 s:

.. code-block:: text

   sign-off function, lane          PASS        275s  exit 0
   sign-off function, top           PASS        506s  exit 0
   rotator proofs                   PASS        289s  exit 0
   fold proofs                      PASS        291s  exit 0
   reset benches                    PASS          3s  exit 0
   ci: wall time 506 s, logs in build/ci
   ci: 17 passed, 0 failed

The top's mutants stood at 29 of 30 and 19 of 20 in that step. The other
twelve steps passed as before (lock, model, unit benches, the lane through
global placement, its equivalence checks and floorplan targets, the early
sign-offs, top synthesis and the mutant tests and proofs).

On commit ed56824, which adds the pin table of the top, the fix of flat
timing and the records of release 1.2.1, on an idle machine: 17 of 17
steps passed in 491 s (sign-off function of the top 491 s, of the lane
260 s, reset benches 3 s).
