Lane mutants, second round
==========================

The lane's whole sign-off on commit 53eef29 (signoff-lane-3) left four of
the 30 mutants drawn over all modules alive, and one of the 20 drawn in
control logic. Each survivor now has a test, or a proof where no port can
show it. The RTL and the draw are those of commit d93a293. The mutants
were run again with
``signoff run signoff/cdd_lane.toml --only mutants -j 3``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 386 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): rtl/lane/fft_pkg.sv:60: bit 17 of '18'(first) + ... stuck at 1 in '!total[17]', in the logic of u_fft.u_stage1.sum
           note: survivor 32 (all): rtl/lane/fft_stage.sv:32: u_fft.u_stage1.running stuck at 1
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 101 (control): rtl/lane/lane_control.sv:245: u_control.block_start stuck at 1 ... in the logic of u_control.current_config

.. list-table::
   :header-rows: 1

   * - Mutant
     - signoff-lane-3
     - This run
     - Shown by
   * - 1, lane_ingest.sv:378
     - survived
     - caught (lane_tb, test=lane)
     - START to a running lane
   * - 33, lane_ingest.sv:213
     - survived
     - caught (lane_tb, test=lane)
     - pause of ingest_ready at an overlap copy
   * - 8, fft_pkg.sv:60
     - survived
     - survived
     - equivalent (proof ``stage1_sum``)
   * - 32, fft_stage.sv:32
     - survived
     - survived
     - equivalent (proof ``stage1_running``)
   * - 101, lane_control.sv:245
     - survived
     - survived
     - the miter holds (proof ``control_config``)
   * - All modules
     - 26 of 30
     - 28 of 30
     - 
   * - Control logic
     - 19 of 20
     - 19 of 20
     - 

Tests at the lane's ports
-------------------------

Mutants 1 and 33 change nothing at the top's ports. The top refuses START
while a lane runs, and the longer pause of mutant 33 leaves every sample
as it was. Both show at the lane's own ports, so the lane has a bench of
its own (``tb/lane_tb.sv``, case ``tests/cases/lane``), listed as
``[[extra_bench]]`` in signoff/cdd_lane.toml. It drives one lane with
C = 1 and k = 2 and compares all 12,672 results with the model.

Mutant 1 keeps ``status_running`` high through a START. The bench gives a
running lane START and checks that ``status_running`` falls as
``status_discard`` rises, then runs the lane again from the new start span.

Mutant 33 restarts the overlap copy from its first sample whenever the
forward read of the source buffer pauses it. The words it copies are the
same, so only the pause of ``ingest_ready`` grows. The bench holds the
last word of block 0 in 32 trials until the copy starts at every phase of
the period in steps of 32 cycles, and allows 64 + 256 + 8 cycles from
that word to the next. The RTL pauses for 67 cycles, or 323 where the
forward read meets the copy. The mutant took 334 cycles in the first such
trial and 366 in the second.

Proofs
------

The other three change no port. ``make mutant-proofs`` builds each
as a copy in build/mutants and proves it, with a control beside each that
carries a change the ports do show and must fail.

.. list-table::
   :header-rows: 1

   * - Proof
     - Scope
     - Verdict
   * - ``stage1_sum`` (8)
     - ``fft_stage`` with STAGE = 1
     - equal, proved
   * - ``stage1_difference`` (control)
     - the same bit in the difference path
     - not equal, as a control must be
   * - ``stage1_running`` (32)
     - stage 1 started by ``lane_control``, as in the lane
     - equal, proved
   * - ``stage1_stopped`` (control)
     - the running flag held at 0
     - not equal, as a control must be
   * - ``control_config`` (101)
     - miter of ``lane_control`` and its mutant
     - PASS
   * - ``control_unmasked`` (control)
     - the same miter, comparing invalid frames too
     - FAIL at step 8

All six verdicts are as expected, in 35 s. Mutant 32 holds stage 1's
running flag at 1. The flag is read only at positions 127 to 129, and the
sequencer starts the first frame within 8 cycles of every reset, so stage 1
is always running before it reaches them. Mutant 101 loads the current set
index at every period start, also when no block starts. The passes of
such a period are invalid, and the miter shows that every output of
``lane_control`` agrees and that ``frame_scale`` and ``frame_tag`` agree
whenever ``frame_valid`` is high. The miter runs with the clock gates
open, which lets the gated set registers take any value and so covers
the real gates.

Stage 1 overflow bit
--------------------

The sign-off mutates one use of one bit in one place. In its netlist,
mutant 8 is the OR of bit 17 of ``u_fft.u_stage1``'s real sum (u + v + 1)
with the mutant select, feeding only ``!total[17]``. A copy of the RTL
with ``!total[17]`` held by hand changes the function in fft_pkg.sv, and
with it both paths of every butterfly in every stage of all four lanes.
fft_overflow drives full-scale samples into every lane, so the stage 1
sums reach 65,535 and the differences 65,536 there. Only the difference
sets bit 16 with bit 17 clear, so only the difference path can show the
held bit.

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - fft_overflow
   * - ``!total[17]`` held in fft_pkg.sv (every butterfly)
     - FAIL, beam 0 profile 0 word 1
   * - held in stage 1's sum alone, as the sign-off does
     - PASS
   * - held in stage 1's difference alone
     - FAIL, beam 0 profile 0 word 1

The test is right and the mutant is equivalent. The sign-off's own proof
takes the whole lane and ended without a verdict, so it still counts the
mutant as a survivor.

Seed write and core reset
-------------------------

The lanes take the four beats of a seed word in four cycles. The lane
registers its configuration port, and the seed memory registers the
macro write of beat 3 one cycle later. A core reset asserted in the cycle
of beat 3 therefore writes nothing. A reset in the cycle after beat 3
leaves the word written, but clears the acknowledge, which rose at the
end of beat 3's cycle, before the fabric's synchronizer samples it, so
the access ends with ERROR. A reset from the second cycle after beat 3
completes with OKAY. A sweep of the reset from three cycles before beat 3
to 59 after it gave ERROR up to the cycle after beat 3 and OKAY from
then on. Software recovers by writing SEED_WRITE again once CORE_STATE
reads 0, since the fabric registers keep the data words and an ERROR
leaves them counted as written. doc/interface.rst states this in the
ordering table.

The core_reset run checks it before START. It resets the core in the
cycle of beat 3 of a word for channel 1, which must not be written, then
in the cycle after beat 3 of a word for channel 0 of lanes 0 and 1 and of
another for lanes 2 and 3, each access ending with ERROR. The last is
written again with SEED_WRITE alone, which completes with OKAY. The
profiles use the word of channel 1 from before and the two new words of
channel 0, and the case checks that each other choice would change profile
0 of every beam. With the reset one cycle earlier or later the run fails.

Bench time
----------

The eleven runs of the top's bench took 20.0 s in the lane's bench check
(13.8 s in the top's), and the lane bench's run takes 0.8 s. The bench and coverage
checks pass at both levels (99.8% of lines and 99.5% of branches for the
lane, 99.8% and 99.5% for the top).

Open
----

* The equivalence checker gave no verdict on the whole lane for mutant 32
  (exit 2 after 13 and 17 minutes) or on ``lane_control`` with invalid
  frames masked for mutant 101 (exit 2). Mutant 32 is therefore proven in
  the smaller context and mutant 101 by the open model checker.
* That the engine and the output buffer use the set and scale of an
  invalid frame only for that frame's own data, which no port shows, is
  read from the RTL and not proven.
* The lane bench is an extra bench and does not count at a release. The
  design's own bench alone catches 26 of 30 and 19 of 20, which meet the
  bars.
* The top's two survivors are not yet answered: regfile_64x64.sv:13 (the
  read clock of lane 2's stage 1 line inverted), a file that the memory
  wrappers' clock gates change, and output_buffer.sv:302 (the fold offset
  of ring slot 2 also loaded while no offset is written), which loads the
  same offset as long as the slot is read.
