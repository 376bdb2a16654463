CI with the proofs of release 1.1
=================================

CI gained two steps, the rotator proofs in the lane's queue and the fold
proofs in the queue of the top's synthesis, and the placed-lane proof now
keeps the checker's control rule on. ``.ci/run`` ran on a fresh clone of
commit d1e0a8a with an empty HOME and all 15 CPUs, four queues of four:

.. code-block:: text

   ci: PASS lane equivalence, placed (exit 0, 21 s, log build/ci/lane_equivalence_placed.log)
   ci: PASS fold proofs (exit 0, 442 s, log build/ci/fold_proofs.log)
   ci: PASS sign-off function, top (exit 0, 580 s, log build/ci/sign_off_function_top.log)
   ci: PASS rotator proofs (exit 0, 416 s, log build/ci/rotator_proofs.log)
   ci: wall time 604 s, logs in build/ci
   ci: 14 passed, 0 failed

An earlier run on commit 7a71e61, with every queue on three CPUs while a
whole sign-off ran beside it, passed 13 of 14 steps in 1,721 s: the fold
proofs stopped at their 600 s limit, since the Stokes proof took over
550 s there against 49 s on an idle machine. The limit of both proof steps
is now 2,400 s, and the step then passed alone in 450 s.
