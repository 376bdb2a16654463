Whole sign-off of the release 1.1 candidate
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
07eb106 with build/ empty. It synthesized both levels, took each to a
routed GDS, ran the sign-off command on the lane (signoff-lane-6) and then on
the top (signoff-top-5), and ran the project's own checks. Every step
passed, in 94 minutes on a machine shared with other runs. runs/signoff.csv
comes from this run. The sign-off with the release bars, the drc check on
further seeds and ``make handoff`` were not run on it.

.. code-block:: text

   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS
   SCAN PASS
   XCHECK PASS
   flat timing: PASS
   design figures: cdd_top PASS, 0 failed

The router's own check of both routed databases
(build/cdd_lane/pnr/reports/route_drc.rpt and the top's) lists no marker.
The 66 markers of the first top on the new die, with their rule, place and
cause, are in runs/recovery-1.rst.

``make check-bump-sources`` came after this commit; run on this run's top it
passed (the committed feed points match its 38 bumps).

Figures
-------

=================================  =====================  ======================
Figure                             Release 1.0            This run
=================================  =====================  ======================
Placed cells, lane / top own       35,977 / 33,806        29,521 / 30,362
Placed cells, all                  177,714                148,446
Synthesized cells, lane / top      31,938 / 29,282        26,249 / 25,933
Hold buffers, lane / top           2,098 / 1,014          1,101 / 823
Lane setup slack, SS               +33.4 ps               +48.1 ps
Lane hold slack, FF / SS           +8.3 ps / +25.4 ps     +11.8 ps / +31.3 ps
Top setup slack, SS                +38.1 ps               +60.0 ps
Top hold slack, FF / SS            +10.4 ps / +24.7 ps    +11.3 ps / +27.1 ps
Flat setup, SS                     +23.0 ps               +39.0 ps
Flat hold, FF / SS                 +10.4 ps / +24.9 ps    +12.0 ps / +27.6 ps
Lane workload power                42.4 mW                36.6 mW
Top workload power, four lanes in  187.1 mW               160.9 mW
Lane IR drop                       0.34%                  0.25%
Top IR drop, VDD / VSS             1.57% / 1.50%          1.36% / 1.36%
Worst lane placement               ``u_lane1``            ``u_lane1``
Lane mutants caught                28/30, 19/20           29/30, 19/20
Top mutants caught                 30/30, 19/20           29/30, 19/20
Coverage, lines / branches         99.8% / 99.6%          99.8% / 99.6%
SLVT share, lane / top own / all   3.0% / 1.9% / 2.8%     1.1% / 1.1% / 1.1%
Utilization after routing          54.7% / 53.2%          54.3% / 53.2%
Die, lane (um)                     197.910 x 119.070      191.484 x 115.830
Die, top (um)                      505.440 x 252.720      492.480 x 246.240
Core clock insertion, SS, all      282.5 to 393.8 ps      316.3 to 429.7 ps
=================================  =====================  ======================

At peak the drops at ``u_lane1`` add to 1.61% (0.25% + 1.36%), within the
2.4% that the specification's 3% at 1.25 times peak allows. The IR maps
(runs/ir_map_VDD.png, runs/ir_map_VSS.png) come from this run.

The core clock's insertion grew by about 35 ps. The memory clock lead adds
a buffer beside a tree level, and the fold engines' 24 new clock gates took
the top's tree from 451 to 721 buffers; the hold skew across the levels is
-89.5 ps at SS (release 1.0: -92 ps).

Surviving mutants
-----------------

Lane: 31 (``u_fft.u_stage1.running`` stuck at 1) and control 102
(``u_control.block_start`` as the condition of the ``current_config``
load). Both are the cases that ``make mutant-proofs`` proves equal to the
original (``stage1_running``, ``control_config``), each beside a control
that must fail; on this RTL all six of its jobs ended as expected.

Top: 5, a bit of the zero row in ``fft_rotator_w16`` (line 81) set when
the row is unused, and control 92, ``offset_write`` inverted in the enable
of the output buffer's offset clock gate of slot 2. Both change their own
module's outputs, and the output buffer's rounding and its idle result
register hide them from the top's ports in every bench run. Each is now
caught by a unit bench of its own (runs/mutants-3.rst, ``make
mutant-tests``).
