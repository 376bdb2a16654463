Lane sign-off on the frozen RTL
===============================

The lane was signed off again after two changes: its assertions now wait
for a reset (commit e4686b0, which leaves the netlist byte for byte the
same), and the vias on its memories' M4 bars have three-width M4 pads
(commit efacd08), which the top's DRC asked for. The run is on commit
53eef29 (``make signoff-lane SIGNOFF_FLAGS=--record``) and renews the lane's
figures in runs/signoff.csv.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +48.6 ps at SS and hold +11.7 ps at FF, as in
signoff-lane-2. The static drop rose from 0.31% to 0.35% (2.47 mV) with the
smaller via pads, within the lane's 0.4%. Coverage is 99.8% of lines and
99.5% of branches; the mutants caught are 86.7% of all and 95% in control
logic.

Five mutants survive, as before. The new fft_overflow run fails a copy of
the RTL with the stage 1 overflow bit held at 1 by hand, in both simulators,
yet survivor 8 (fft_pkg.sv:60) still survived this run, so the sign-off's
mutant differs from the hand-made one in a way not yet found. The other four
(lane_control.sv:245, lane_ingest.sv:213 and 378, fft_stage.sv:32) change
nothing that the ports show: port traces of all bench runs were identical
with and without each of them.
