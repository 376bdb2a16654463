Release 1.1
===========

Release 1.1 is cut from commit 3747baf. Its release run is the whole
sign-off of that commit from a clean checkout with build/ empty
(``make signoff SIGNOFF_FLAGS=--record``, 74 minutes): SIGNOFF PASS for the
lane (signoff-lane-7) and the top (signoff-top-6), and the project's checks
passed (scan shift, xcheck, flat timing, IR maps, design figures and the
bump sources). On the databases of that run, the sign-off command then ran
with the release bars at each level, each with its own output folder
(``signoff run signoff/NAME.toml --release --out
build/signoff-release/NAME``), and ``make handoff`` built the views. The drc
check ran with three further seeds at each level (runs/drc-seeds-2.rst).

.. code-block:: text

   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   XCHECK PASS
   SCAN PASS
   SCAN PASS
   flat timing: PASS, report in build/checks/flat_timing.txt
   design figures: cdd_top PASS, 0 failed
   bump sources: PASS, signoff/cdd_top.bumps.toml matches the 38 bumps of build/cdd_top/pnr/reports/bumps.txt (608 points)

Recovery targets
----------------

Each figure comes from this release run (commit 3747baf:
signoff-lane-7, signoff-top-6 and the project's checks of that run),
against release 1.0's release run.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Met
   * - Placed cells as the specification estimates: 27,000 a lane, 16,500
       in the top's own logic, about 125,000 in all
     - 29,521 a lane, 30,362 in the top, 148,446 in all
     - no, see below
   * - At least 15% fewer placed cells in all than release 1.0 (at most
       151,000)
     - 148,446, 16.5% fewer than 177,714
     - yes
   * - At least 10% less peak power than release 1.0 (at most 168.4 mW)
     - 160.9 mW, 14.0% less than 187.1 mW; a lane 36.6 mW (42.4)
     - yes
   * - Setup at SS at least +20 ps at each level and in flat timing
     - lane +48.1, top +60.0, flat +39.0 ps
     - yes
   * - Hold at FF at least +8 ps
     - lane +11.8, top +11.3, flat +12.0 ps
     - yes
   * - SLVT share no higher than at release 1.0 (lane 3.0%, top own 1.9%,
       all 2.8%)
     - lane 1.1% (316 of 29,521 cells), top own 1.1% (349 of 30,362), all 1.1% (1,613 of 148,446)
     - yes
   * - IR drop at peak: lane at most 0.4%, top at most 2.0% per rail, their
       sum at the worst lane placement at most 2.4%
     - lane 0.25%, top 1.36% on VDD and 1.36% on VSS, 1.61% at
       ``u_lane1``
     - yes
   * - Dies within the limits' die-area goals (23,566 and 127,735 um2)
     - 22,180 and 121,268 um2
     - yes

The specification's cell estimates were missed after three attempts, each
aimed at a cause that the table of cells by unit (doc/units-1.0.rst)
shows. The constant rotators of FFT stages 3 and 7 and the smaller Stokes
unit removed arithmetic that the function did not need. The inverted delay
lines and registers removed the inverters that the kit's QN-only flops
add behind registers. The memory clock lead and the narrower hold margins
removed half of the hold buffers. What limits the count now is what the
layout adds to the synthesized netlists (26,249 and 25,933 cells):
scan, 1,101 and 823 hold buffers, 1,661 and 2,572 timing repair buffers,
and a clock tree of 220 and 721 buffers. The synthesized top alone is
57% over its estimate, because the four fold engines keep a 48-bit phase
adder, two settings sets and 128-bit forwarding each, and its clock tree
grew with the fold engines' new clock gates (doc/units-1.1.rst).

Same layout as the candidate
----------------------------

Commit 3747baf differs from the release candidate 07eb106
(runs/signoff-release-2.rst) in documents, records, CI, unit benches, analysis scripts
and the hand-off SDC writer, and in no input of synthesis or of a layout
stage. The release run built the same layout. Its synthesized and final
netlists, DEF files, parasitics, abstracts and timing views are byte for
byte those of the candidate's run, at both levels. The GDS files differ
only in the time stamps of their records, and klayout's layout comparison
finds them identical. Every figure of the sign-off's reports is the same,
except the lane's mutants: there survivor 9 (``u_fft.u_stage1.sum``), which
the candidate's run proved equivalent, stayed alive, so the lane stands at
28 of 30. ``make mutant-proofs`` proves that mutant equal to the original
(``stage1_sum``).

Release bars
------------

.. code-block:: text

   SIGNOFF PASS cdd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the mutants count the design's own testbench alone, without
the lane bench (tb/lane_tb.sv). The lane's mutants then stand at 27 of 30
and 19 of 20, which meets the bars of 26 and 14. Survivors 1 and 32 are
caught by the lane bench, and 31 and control 102 are proved equal to the
original by ``make mutant-proofs`` (``stage1_running``,
``control_config``). Which mutants the sign-off proves equivalent by itself
varies from run to run: survivor 9 of the release run was proved in this
one. The top's survivors, 5 and control 92, are caught by the unit benches
of ``make mutant-tests`` (runs/mutants-3.rst). The top stands at 29 of 30
and 19 of 20 in both runs.

The release bars took 14 minutes for the lane and 27 minutes for the top,
each with 12 jobs. Their drc checks, with the default seed, gave the same
counts as the release run's (28,146 and 443,225 markers in the rules that
are not judged).

Hand-off
--------

The first ``make handoff``, on the candidate's databases with the SDC
writer of 07eb106, failed its own check at the top. Under the plain
functional SDC the layout had 1.53 ps less setup slack at the typical
corner than under the original constraints, against a limit of 1 ps::

   FAIL func typical: setup 200.21 and 198.68 ps, hold 15.60 and 15.60 ps (original and plain; apart by 1.528, at most 1)

The worst path was an output port (``u_lane2`` to ``scan_out[9]``). With
one corner loaded, the original constraints refer the budget to the
register nearest that corner's mean arrival
(``u_ingest_center2.skid_word[38]``). The writer had taken the register
nearest the mean at all three corners together
(``u_fold0.start_span_q[5]``), which sits as close to the mean but whose
late arrival at the typical corner is 1.5 ps later. Commit 3747baf has the
writer find each corner's own register and refer each clock to the register
whose early and late arrivals come closest to all of them. On the release
databases the two forms then lie at most 0.33 ps apart in the lane and
0.62 ps in the top, and ``make handoff`` passed.

The checksums of build/handoff/NAME/SHA256SUMS begin:

=====================  ================  ================
File                   ``cdd_lane``      ``cdd_top``
=====================  ================  ================
``.gds``               210d20357af0b7bd  6257d657a3985b6a
``.lef``               d944c74a0991e6ad  17e4105ed9b182a5
``_slow.lib``          ec05bf9cd0052967  23e87777bbfc1796
``_fast.lib``          4597648890fb1fde  03405e9c77bf931b
``_typical.lib``       136ccd3b36ac792c  60349fc103569b4e
``.v``                 75bbd4e2e22f6c94  fec1016569e70e82
``.spef``              1f36084d268a6430  d2a9e92e38263a05
``.def``               b3ca6af5809cd2aa  5ff6f9be7bf368e5
``.func.sdc``          7f2cf1e856592e5b  c9c9e590635b5886
``.shift.sdc``         69ce14b2ded0dbbc  7ec9998ce380f0c8
=====================  ================  ================

A GDS written again carries new time stamps, so its checksum changes from
run to run while its layout does not.

Comparison with the documents
-----------------------------

Every figure of the README's tables, of doc/plan.rst and of
doc/integration.rst that came from the candidate's run was compared with
the release run. All are equal, because the layout and the sign-off's
figures are, except the lane's mutant count above, which the README now
gives from the release run. The documents now name the release run, except
doc/plan.rst's freeze table and memory power table, which keep naming the
candidate's runs that measured them.

Not run
-------

The memory clock report (``make memory-clock-lane``) came after this
commit. Run on the release databases it fails: three of the lane's memory
clock gates see more than 60 ps of slew at TT (worst 92.1 ps), which no
check of the sign-off judges (doc/design_review.rst, B4).
