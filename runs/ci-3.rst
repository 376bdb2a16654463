CI with the mutant tests and proofs
===================================

CI gained two steps in the queue of the unit benches: ``make mutant-tests``,
which requires the two new unit benches to fail on the top's surviving
mutants and pass on the RTL, and ``make mutant-proofs``, which proves the
lane's survivors equal to the original beside controls and requires a
difference for the top's two. ``.ci/run`` ran on a fresh clone of commit
0969942 with an empty HOME and all 15 CPUs:

.. code-block:: text

   unit benches                     PASS          6s  exit 0
   sign-off function, top           PASS        602s  exit 0
   rotator proofs                   PASS        410s  exit 0
   fold proofs                      PASS        441s  exit 0
   mutant tests                     PASS          2s  exit 0
   mutant proofs                    PASS         48s  exit 0
   ci: wall time 637 s, logs in build/ci
   ci: 16 passed, 0 failed

The wall time grew by 33 s against runs/ci-2.rst, within the spread of the
top's function sign-off, which bounds it.
