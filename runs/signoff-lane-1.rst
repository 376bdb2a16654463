First whole sign-off of the lane
================================

The lane was rebuilt from a clean checkout (commit d8126f6) through synthesis,
floorplan, scan stitching, clock tree, routing, GDS and views, and signed off
whole. 25 checks passed. Four failed: ``gatesim``, ``structure``, ``ir`` and
``record``.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  structure    4 of 6 items passed
           fail latch: 55 latches not listed under [[allow]] what = "latch": scan_lockup_1, ...
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        3 of 3 items passed
   PASS  bench        13 of 13 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.413 % (at most 0.4), 9.89 mV at u_fft.u_stage1_line.u_macro (58.288, 61.872)
           fail drop/VSS: 1.8926 % (at most 0.4), 13.2 mV at u_fft.u_stage2_line.u_macro (86.206, 61.872)
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=core_reset: fails from ones: %Error: fakeregfile_64x64.sv:35: Assertion failed
             in cdd_tb.dut.u_lane0.u_u_fft.u_stage1_line.u_macro: read and write of address 63 in one cycle
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL cdd_lane (not signed off): 25 passed; failed: gatesim, structure, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func)
     - +46.8 ps
   * - Hold slack, FF / SS (func)
     - +6.3 ps / +38.5 ps
   * - Clock latency, skew, slew
     - 211 ps, 35 ps, 34.2 ps
   * - Placed cells, cell area, utilization
     - 35,979, 5,707 um2, 55.0%
   * - Power at the workload (TT)
     - 63.7 mW, of which 37.7 mW in the memories
   * - Static IR drop
     - 1.41% VDD, 1.89% VSS (limit 0.4%)
   * - Mutants caught
     - 86.7% of all, 95% in control logic
   * - Lines and branches covered
     - 99.8% and 99.5%
   * - Workload throughput
     - 421.875 MS/s

The structure failures are the lockup latches that scan stitching adds and
``test_mode``, which the lane reads nowhere because its resets arrive
synchronized from the top. Both are now listed under ``[[allow]]`` with their
reasons.

Every gate-level run failed from the all-ones start. Before the reset reaches
the flops, the stage 1 delay line's read and write enables are both high at
address 63, and the register file model's collision check stopped the run.
The collision is harmless, since no data is used before reset, so the model
now starts its check after 16 edges. A run of ``structure`` and ``gatesim``
alone on the same layout (commit 0c6db46) then passed both: 7 of 7 structure
items, and all 20 gate-level runs on the synthesized and the final netlist,
from three random starts and from all ones. Neither fix has been through a
whole sign-off yet.

The IR drop is three to five times the lane's share. The worst points are the
FFT delay-line macros in the middle of the lane, fed through the M5 straps
(0.12 um at 5.4 um) from the M6 pins (0.288 um at 10.8 um). The grid must be
widened while it keeps 85% of the M5 and M6 tracks free for the multipliers.
The memories' power is the Liberty views' own, not the access-rate figures of
the plan, so the drop is an estimate.

``record`` needs a whole run with ``--record`` to write runs/signoff.csv,
which waits for the IR fix.
