First whole sign-off of the top
===============================

The top was signed off whole for the first time on the route-2 layout
(commit 1f41c0e, configuration of commit 07db48b), with the lane's passing
run beside it. 21 checks passed;
eight failed.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
   PASS  slack        45 of 45 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1704 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_fabric_reset.stage2 (hclk), ...
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.4889 % (at most 2), 66.4 mV at u_lane2 (405.405, 191.823)
           fail drop/VSS: 10.68 % (at most 2), 74.8 mV at u_lane0 (100.035, 191.823)
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: fft_stage.sv:47: Assertion failed ...
   FAIL  rtl          4 of 6 items passed
           fail macros: 16 of 1524 macro inputs differ from the RTL: u_lane3/scan_in[0], ...
   FAIL  equiv        5 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 13308 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   FAIL  levels       0 of 1 items passed
           fail cdd_lane: build/signoff/cdd_lane/report.json says PASS, but changed since: rtl/lane/fft_stage.sv, ...
   SIGNOFF FAIL cdd_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, ir, drc, levels

Figures of the run: setup slack +100.7 ps at SS, hold +9.5 ps at FF, power
293.0 mW at the workload (four lanes at 63.8 mW each), clock latency 324 ps
and skew 38 ps, 99.8% of lines and 99.5% of branches covered, 96.7% of the
mutants caught (95% in control logic).

Causes and fixes, each checked alone on the same layout where it could be:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - structure
     - The AHB-Lite slave does not read HBURST, HPROT or HTRANS[0]
     - Listed under [[allow]]; passes alone
   * - crossings
     - The configuration had no [[crossing]] entries; synthesis builds the
       reset bypass mux as a hazard-free OA222 whose redundant term joins
       the raw reset to its output
     - Synchronizer, qualified-data and reset entries, and an 'other' entry
       for the raw resets with that reason; passes alone
   * - equiv, rtl
     - The lanes' scan inputs are tied low in the RTL and driven by the
       chains in the layout
     - cdd_lane/scan_in held at 0 for the comparisons; both pass alone
   * - gatesim
     - The lanes' RTL, which the top simulates, starts at random, and its
       registered reset showed released at the first clock edge, so the
       frame_period assertion fired
     - The lanes' assertions wait for a reset (commit e4686b0, netlist
       unchanged); passes alone (22 runs)
   * - ir
     - The top's mesh was too thin for a feed at the bumps, and the
       analysis takes each lane's current to enter its M6 pins on the lane's
       center line
     - Wider M8 and M9, M7 over the lanes with a pair at each center line,
       two fed straps per bump (commit 53eef29); 2.18% and 2.55% on the same
       design, still over the share
   * - drc
     - The vias on the lane memories' M4 bars had 0.096 um M4 pads, which
       the lane's DRC leaves out under its memories but the top's does not
     - Three-width M4 pads (commit efacd08)
   * - levels
     - The lanes' RTL changed after the lane's run
     - The lane is signed off again

The DRC deck ran on 266 of the die's 1,326 windows, as the sign-off draws
them.
