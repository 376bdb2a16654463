Lane mutant 9 and the proof time limit
======================================

The lane's mutants check draws the same 30 mutants over all modules in
every run of release 1.2's design inputs. One of them, mutant 9, changes
its verdict from run to run, and with it the lane's figure moves by one.
mutants.csv gives it as:

.. code-block:: text

   rtl/lane/fft_pkg.sv:62: bit 17 of '18'(first) + (subtract ? ~18'(second) : 18'(second)) + 18'({halve & subtract, halve ^ subtract})' stuck at 1 in '!total[17]', in the logic of u_fft.u_stage1.sum

The mutant changes no output of the lane (``make mutant-proofs``, proof
``stage1_sum``, runs/mutants-2.rst), so no bench can catch it. When the
sign-off proves it equivalent, it is replaced by mutant 33
(``rtl/lane/fft_stage.sv:105: u_fft.u_stage2.rotation_inverse stuck at
1``), which fft_overflow catches, and the lane stands at 29 of 30, or 27
of 30 by the design's own bench. When the proof gives no answer, mutant 9
counts as a survivor and the lane stands at 28 of 30, or 26 of 30. The
other 52 verdicts are the same in every run. Only the run named for mutant
25 changes (fold or format), because the runs are tried shortest first by
their measured time, and either run catches it.

Cause
-----

A mutant that passes every run is then proved with yosys-abc, under a
limit of 20 s of processor time, as the command line of the proof shows:

.. code-block:: text

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof9.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

On an idle CPU this proof needs 11.4 to 12.8 s of processor time (0.4 s
to read the model, 1.5 s in ``&lcorr``, 7.5 s in ``&scorr`` and 2.4 s in
``dprove``) and ends with ``Networks are equivalent``. That leaves a margin
of 1.6 times. The limit counts processor time, so jobs that share the
check's own CPUs make the proof wait but do not stop it. What the limit
does not cover is a machine on which each processor second does less
work, and that is what the runs that lost mutant 9 show. The check runs
each bench run twice with no mutant before it starts (24 runs in all).
Those runs took 19.5 to 20.4 s of processor time in the five runs of this
record, 25.7 s in the ECO run that proved the mutant, and 37 to 40 s in the
three runs that lost it. The run saturate simulates 173 us in each of them:

.. code-block:: text

   build/signoff/cdd_lane     - Verilator: $finish at 173us; walltime 7.586 s; speed 23.157 us/s
                              - Verilator: cpu 7.455 s on 1 threads; allocated 11 MB
   build/signoff-mut-4        - Verilator: $finish at 173us; walltime 3.931 s; speed 43.930 us/s
                              - Verilator: cpu 3.930 s on 1 threads; allocated 11 MB

At 1.8 times the proof needs about 22 s and is stopped. Its log is then
empty, because yosys-abc holds its output until ``dprove`` prints. The
release run's proof9.log has 0 bytes. Replayed on an idle CPU with the
release run's own model and a lower limit, the proof leaves an empty log
with a limit of 9 s or less, stops after the first lines of ``dprove``
with 10 or 11 s, and proves the mutant with 16 or 20 s. So in the release
run the proof went at less than half the speed of an idle CPU.

Before this proof the sign-off looks twice for a difference that no output
uses (spread9.log), each time under a limit of 15 s. Both tries end
undecided in every run, so they do not move the verdict. Survivors 31 and
102 were still undecided after 150 s of processor time each, so their
verdicts do not depend on the machine.

Runs
----

The bench time is the processor time of the 24 runs with no mutant. Runs
on the ECO trial's patched RTL number this mutant 10, and also keep the
trial's own survivor 7 (``channel_marker inverted``).

.. list-table::
   :header-rows: 1

   * - Run
     - Conditions
     - Bench time
     - Proof of mutant 9
     - All modules (own bench)
   * - release run of 8ee1265, build/signoff/cdd_lane
     - whole sign-off, ``-j 4``, beside three DRC runs of the top
     - 37.6 s
     - stopped, empty log
     - 28 of 30 (26)
   * - release bars of 8ee1265 (runs/release-4.rst)
     - ``--release``, ``-j 10``
     - folder not found
     - equivalent, as 9 is not among the survivors
     - own bench only, 27 of 30
   * - signoff-eco-lane-whole, patched RTL
     - whole sign-off, ``-j 10``
     - 39.6 s
     - stopped, empty log
     - 27 of 30 (25)
   * - signoff-eco-lane-whole2, patched RTL
     - whole sign-off, ``-j 10``
     - 37.4 s
     - stopped, empty log
     - 27 of 30 (25)
   * - signoff/cdd_lane-eco, patched RTL
     - whole sign-off, ``-j 10``
     - 25.7 s
     - equivalent
     - 28 of 30 (26)
   * - clean checkout of ebecd44
     - folder not found
     -
     - equivalent, from the totals
     - 29 of 30 (27)
   * - signoff-mut-1
     - ``--only mutants -j 4`` on CPUs 0 to 3
     - 20.4 s
     - equivalent, 12.0 s wall
     - 29 of 30 (27)
   * - signoff-mut-2
     - as mut-1, with 8 memory-bound jobs on the same CPUs
     - 19.9 s (55.7 s wall)
     - equivalent, 44.6 s wall
     - 29 of 30 (27)
   * - signoff-mut-3
     - ``-j 2``
     - 20.4 s
     - equivalent, 11.8 s
     - 29 of 30 (27)
   * - signoff-mut-4
     - ``-j 4``
     - 20.1 s
     - equivalent, 12.4 s
     - 29 of 30 (27)
   * - signoff-mut-5
     - as mut-2
     - 19.5 s (54.3 s wall)
     - equivalent, 12.2 s (37.2 s wall)
     - 29 of 30 (27)

The control draw stands at 19 of 20 in every run, with survivor 102. The
proof times of mut-3 to mut-5 are processor time, read from /proc while the
proof ran. Beside up to six memory-bound jobs on its own CPU, the proof
alone took up to eight times as long and at most 16.8 s of processor time.

Keeping the figure
------------------

The figure repeats when the proof of mutant 9 gets its 12 s, that is when
nothing but the check itself keeps the machine busy. The release run shared
the machine with the top's DRC runs. The three ECO runs had the same flags,
and only the one whose benches ran near idle speed proved the mutant. Quote
the lane's mutants from a run of the group alone on an otherwise idle
machine::

   taskset -c 0-3 signoff run signoff/cdd_lane.toml --only mutants -j 4 --out build/signoff-mut

Before you quote the figure of any run, check that
mutants/proofs/proof9.log ends with ``Networks are equivalent`` and that
the ``cpu`` figures of mutants/bench0/\*.log and mutants/bench1/\*.log
add up to near 20 s. Above 32 s the margin of 1.6 times is gone and the
run can lose mutant 9.

Note that when mutant 9 is lost, the design's own bench catches 26 of 30
at a release, which is exactly the bar. A release run on a busy machine
still passes, but with no mutant to spare.

Open
----

* What slows each processor second on a busy machine was not measured. The
  machine is a virtual one with 15 CPUs, and loads on the check's own four
  CPUs did not reproduce it, so the flip was shown by replaying the proof
  with a lower limit, not by a run of the check.
* The folders of the ebecd44 run and of the release bars were not found.
  Their verdicts for mutant 9 follow from their totals and survivors.
* The cause does not lie in rtl/, tb/ or tests/cases. Logic that cannot
  act, such as this overflow test in stage 1's sum, could be left out of
  the RTL in a later release, which would also change the draw. That was
  not tried.
