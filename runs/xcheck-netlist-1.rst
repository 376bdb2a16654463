Reset check on the routed netlists
==================================

The four-state reset check (tests/xcheck/xcheck_tb.sv) ran on the routed
netlists of release 1.2 (commit 8ee1265) and on the netlists of the two ECO
trials of runs/eco-trial-3.rst. Each run read the top's netlist with four
copies of the lane's, the cells modelled from the kit's TT Liberty functions
(207 cells, 15 physical-only cells left empty) and the SRAM models of the RTL
run. Every run was simulated on one CPU with one thread::

  make xcheck-netlist SIM_THREADS=1 \
    XCHECK_TOP_NETLIST=build/cdd_top/final/cdd_top.v \
    XCHECK_LANE_NETLIST=build/cdd_lane/final/cdd_lane.v XCHECK_OUT=build/xcheck/release-1.2
  make xcheck-netlist SIM_THREADS=1 \
    XCHECK_TOP_NETLIST=build/eco/top-top-trial/final/cdd_top.v \
    XCHECK_LANE_NETLIST=build/eco/lane-lane-trial/final/cdd_lane.v XCHECK_OUT=build/xcheck/trial

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
     - Compile and simulation
     - Whole target
   * - Release 1.2, top and lane
     - XCHECK PASS
     - 15 s and 20 s
     - 18.8 s and 24.1 s
   * - Top trial with the lane trial
     - XCHECK PASS
     - 16 s and 14 s
     - 20.0 s and 18.0 s
   * - RTL (``make unit-xcheck``)
     - XCHECK PASS
     -
     - 0.2 s

Each netlist pair ran twice. The simulator took 1.1 GB at its peak.

.. code-block:: text

   xcheck: scan chains stitched, scan_out reported but not checked
   xcheck: resets released at 92.352 ns
   xcheck: 1200 core cycles checked, 0 unknown
   xcheck: scan_out is x1xx0xxx0xxx0xxx0xxx at the end
   XCHECK PASS

scan_out
--------

The first netlist run checked ``scan_out`` as the RTL run does, and failed
on it in every cycle with 15 of the 20 bits unknown. In the RTL
``scan_out`` is tied low. In the netlists it is the output of each chain's
last flop, which holds its functional value while ``scan_en`` is low. The
unknown bits end on registers without a reset:

=============  ===================================================  =========
Bits           Last flop of the chain                               At the end
=============  ===================================================  =========
0, 4, 8, 12    ``u_fft.g_stage[4].u_line.taps[15][17]`` (lane)      x
1, 5, 9, 13    ``u_fft.u_stage2_access.unpacked[5]`` (lane)         x
2, 6, 10, 14   ``u_output.result_data[4]`` (lane)                   x
3, 7, 11, 15   ``u_output.macro_address[2]`` (lane)                 0
16             ``u_fold1.set0_phase[35]``                           x
17             ``u_fold0.set1_phase[17]``                           x
18             ``u_fold2.sweep_address[4]``                         1
19             ``u_config_cdc.held_fold_phase[39]``                 x
=============  ===================================================  =========

The same registers in the RTL run are unknown at the end of the check,
except ``macro_address[2]`` (1) and ``sweep_address[4]`` (0), whose
inverted outputs give the known bits. The unknown values are therefore real
and not pessimism of the cell models. The netlist run passes
``+scan_stitched``, with which the testbench prints ``scan_out`` but does
not check it. The other five outputs are checked as in the RTL run.

Seen to fail
------------

Copies of the release lane netlist were changed in build/xcheck/bad/ and
run with the release top:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``D`` of the lane's reset register ``lane_rst_n`` tied to 1
     - XCHECK FAIL, ``ingest_ready`` is ``xxxx`` from core cycle 4 after the
       release, 1,197 unknown cycles
   * - ``D`` of ``u_ingest.ingest_ready`` tied to X
     - XCHECK FAIL, the same lines
   * - The reset term of ``u_ingest.ingest_ready`` tied off (both ``net1514``
       pins of ``_49046_`` tied to 1)
     - XCHECK PASS
   * - Lane netlist cut after 150,000 lines
     - XCHECK FAIL on ``ingest_ready``
   * - No lane netlist, no top netlist (the defaults in a tree without
       build/), or a lane netlist without ``cdd_lane``
     - ``filelist: missing ...`` or ``filelist: no module ...``, then XCHECK
       FAIL before the simulator starts

The top holds ``ingest_ready`` low for three core cycles after the release,
so the failures start at cycle 4. The third change passes because the other
terms of the flop's input come from registers that are cleared by reset, so
the flop is known after one clock of reset without its own reset term. The
check proves the outputs known and not that every reset is connected.

Not checked
-----------

* A flop model loads its input on a change from 0 to X on its clock, which
  would hide a clock gate left unknown through reset. A probe in the clock
  gate model found 179 of the 204 gates with an unknown enable at their
  first clock edge and none after 20 ns, in both netlist pairs. The probe
  is not part of the check.
* The SRAM models ignore an unknown chip enable, as in the RTL run.
* Gate models are evaluated gate by gate, so reconvergent logic can make a
  known value look unknown. No control output was unknown, so this did not
  arise.
