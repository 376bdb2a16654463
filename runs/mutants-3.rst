Top mutants of release 1.1
==========================

The whole sign-off of the top on commit 07eb106 (signoff-top-5) left one of
the 30 mutants drawn over all modules alive, and one of the 20 drawn in
control logic. Both change the outputs of their own module, so each now has
a unit bench that fails on the mutant and passes on the RTL. The design's
own bench is locked and unchanged, so the sign-off still counts both as
survivors.

You run the two benches against their mutants with ``make mutant-tests``.
It copies the RTL file, applies the mutation with a perl substitution, runs
the bench on the copy and requires BENCH FAIL, then runs it on the RTL and
requires BENCH PASS. A substitution that no longer applies, or a bench that
ends without its own verdict, fails the target.

.. code-block:: text

   mutant tests: fft_rotator_w16_rounding: BENCH FAIL (exit 0)
     fft_rotator_w16_rounding_tb: cycle 7: got d1f9070d, general rotator d1f9070c
     fft_rotator_w16_rounding_tb: cycle 7: real part 070d, expected 070c
   mutant tests: fft_rotator_w16_rounding: BENCH PASS (exit 0)
   mutant tests: rotator_row as expected
   mutant tests: output_buffer: BENCH FAIL (exit 0)
     output_buffer_tb: cycle 6418: slot 2 index 0: offset 1725, expected 76bf
   mutant tests: output_buffer: BENCH PASS (exit 0)
   mutant tests: output_offset as expected
   mutant tests: 2 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Mutant
     - Design bench, signoff-top-5
     - Module's outputs
     - Before
     - Now
   * - 5, fft_rotator_w16.sv:81
     - survived
     - differ (check ``rotator_row``)
     - no test or proof
     - caught by ``fft_rotator_w16_rounding_tb`` (259 outputs)
   * - 92, output_buffer.sv:304
     - survived
     - differ (check ``output_offset``)
     - no test or proof
     - caught by ``output_buffer_tb`` (384 results of slot 2)

The design bench alone still catches 29 of 30 and 19 of 20.

Each mutant was first checked against its original module with the
equivalence checker (``make mutant-proofs MUTANT_NAMES="rotator_row
output_offset"``, 13 s). Both checks end with a difference, as
they must, and the difference of the first gave the bench its first
directed sample.

.. code-block:: text

   mutants: rotator_row: NOT-EQUIVALENT (exit 1)
   mutants: output_offset: NOT-EQUIVALENT (exit 1)
   mutants: 2 passed, 0 failed

Rotator row
-----------

The sixteenth-turn rotator forms each part from twelve rows. Row 10 of a
part is ``row(minor_down, 0, sixteenth) | row(minor_up, 7, eighth)``. The
mutated multiplexer is the first of these in the real part of stage 7 in
lane 1. In the sign-off's mutated netlist its select is ``sixteenth``, its
data is the complement of ``minor_re`` at shift 0 (so the 16 kept bits are
the term itself), and its output is ORed with the row of shift 7. With bit 4
of its zero input set, row 10 reads 16 at every turn that leaves it unused,
and the real part's sum gains 16 / 2^15 of an output LSB.

.. list-table::
   :header-rows: 1

   * - Turn
     - Row 10's first term
     - Effect
   * - 1, 3, 5, 7 (sixteenth)
     - used
     - none
   * - 0, 4 (exact)
     - unused
     - none, since the sum's low 15 bits are always 2^14
   * - 2, 6 (eighth)
     - unused
     - one LSB up where the low 15 bits are 32752 or more

At the eighth turns the real part is 23170 x / 2^15 rounded half up, and
23170 x takes every even fraction, so 8 of 16384 fractions round up. That is
one random sample in 2048.

Stage 7 sees every turn in each 16 positions, and its data do reach the
window. A monitor added to a copy of the
bench's file list counted 57,221 eighth-turn samples at lane 1's stage 7
rotator over the eleven runs, and 24 of them fell in that window of the real
part (23 in saturate, 1 in fold), all in valid inverse frames. With the
mutant placed in that one rotator, the engine output of lane 1 changed in 23
samples of saturate (position 102, real part c513 where the RTL gives c512,
in each repeat of that block), and every result of the lane stayed the same, because
the output buffer shifts each part and rounds it to 8 bits. Both runs pass.
The same change in every instance of the file, with stage 3 of all lanes, is
caught by workload, fabric_reset and seeds.

``tests/unit/fft_rotator_w16_rounding_tb.sv`` compares the rotator with the
general rotator and the twiddle ROM, as ``fft_rotator_w16_tb`` does. It sends
three directed samples whose real part must come out exactly as below, then
sweeps each part through all 65,536 values with the other held, at every
turn and in both directions (2,097,152 samples, 1.7 s).

.. list-table::
   :header-rows: 1

   * - Source
     - ``in_data``
     - Turn
     - Direction
     - Real part
   * - difference found by the equivalence checker
     - e4702588
     - 2
     - forward
     - 070c
   * - lane 1, stage 7, saturate
     - b609ffff
     - 6
     - inverse
     - 344d
   * - lane 1, stage 7, fold
     - 0298ffd7
     - 2
     - inverse
     - fe0d

On the mutant 259 of 2,097,161 outputs differ, the 3 directed samples and
256 from the sweeps, which can only lie at turns 2 and 6. Note that ``fft_rotator_w16_tb``
also catches the mutant with seed 1 (25 of 202,304 random outputs differ),
while the new bench does not depend on the seed. ``fft_engine_tb`` and
``cdd_lane_tb`` pass on it.

Slot 2 offset
-------------

Each of the output buffer's four ring slots keeps the fold offset of its
block in a register behind a clock gate, enabled by ``offset_write &&
offset_slot == s``. The mutant enables slot 2's gate while ``offset_write``
is low, so the register misses the write and follows ``offset_value`` in
every other cycle that ``offset_slot`` is 2. In the lane the three inputs
come from the sequencer and the seed memory.

.. list-table::
   :header-rows: 1

   * - Port
     - Driver
     - Changes
   * - ``offset_write``
     - ``u_seed.offset_valid``
     - one-cycle pulse 3 cycles after the seed read at phase 760 of a period
       that started a block, or 4 when a seed write takes the macro first
   * - ``offset_slot``
     - ``u_control.current_slot``
     - at a period start with a block start, and never at a reset
   * - ``offset_value``
     - ``u_seed.seed_offset`` (``hold[15:0]``)
     - on the edge that raises ``offset_valid``, from that seed read alone

So the mutant's register differs from the RTL's only from a block start in
slot 2 to the cycle after that block's offset write, where it holds the
previous block's offset, and after a core reset that falls between the seed
read's return and ``offset_valid``. Slot 2 is free in those cycles, because a
block starts only in a free slot, a slot is freed once its last read has
returned, and ``slot_ready[2]`` rises only with the last Y sample of the new
block. No valid result can therefore carry the difference. It shows only on
``result_offset`` while ``result_valid`` is low, because the result register
loads ``tag_offset[returned_slot]`` whenever it is empty. The fold engine
uses an offset only for an accepted sample, so the top's bench cannot see it.

A copy of the mutant's register, run beside the RTL in the eleven runs, held
the same value at all 63,360 reads of slot 2 in the four lanes (334 offset
writes to slot 2), and differed from the RTL's register at 9,674 loads of an
empty result register (fabric_reset and stalls). With the mutant in every
lane the eleven runs, the lane bench and ``cdd_lane_tb`` pass. The
equivalence checker's difference is of that second kind, on
``result_offset[13]`` in the sixth frame of its trace.

``tests/unit/output_buffer_tb.sv`` drives the buffer alone. It sends 16
blocks through the four ring slots as inverse X and Y frames, stalls
``result_ready`` at random, and checks every result against a model of the
buffer (sign removal, shift, rounding, saturation and packing), its index,
offset, tags and last flags. The first 8 blocks drive the offset in the
lane's order, and the mutant passes them. The next 8 move ``offset_slot`` to
the next slot and invert ``offset_value`` in the cycle after each write,
which the ports allow, and the mutant fails with 384 errors, every result of
slot 2's two blocks.

Unit benches
------------

``make unit`` runs both new benches with the others (9 s on two CPUs).

.. code-block:: text

   unit: fft_engine
   BENCH PASS
   unit: fft_rotator_w16
   BENCH PASS
   unit: fft_rotator_w16_rounding
   BENCH PASS
   unit: output_buffer
   BENCH PASS
   unit: cdd_lane
   BENCH PASS
   unit: fold_engine
   BENCH PASS
   unit: config
   BENCH PASS
   unit: xcheck
   XCHECK PASS

The output buffer bench passed with seeds 1 to 6. ``make mutant-tests`` was
seen to fail when the substitution no longer applied, when a bench did not
build, when the bench passed on the mutant, and when the simulator was
missing. The lane's proofs in ``make mutant-proofs`` still end as expected.

Open
----

* The sign-off counts only the design's own bench, so both mutants stay
  survivors there and the counts stay 29 of 30 and 19 of 20. The sign-off's
  mutant check was not run again.
* Whether some input of the top lets survivor 5 through the output buffer's
  rounding was not searched. It needs an engine output of lane 1 at a
  rounding step of the buffer.
* That no valid result of the lane can show mutant 92 is read from the RTL
  and measured in the benches, not proven. A proof at the lane's ports would
  have to let ``result_offset`` go free while ``result_valid`` is low.
* ``make mutant-proofs`` now runs ``rotator_row`` and ``output_offset``
  with the lane's proofs, and each must end with a difference. With them
  it ended as expected in all 8 jobs (72 s on one CPU).
