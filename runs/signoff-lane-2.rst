Lane sign-off after the grid change
===================================

The first whole sign-off of the lane (signoff-lane-1.rst) failed its static
IR drop at 1.41% on VDD and 1.89% on VSS against the lane's 0.4% share. The
drop maps of that run showed three causes. Each memory's current entered
through the few vias where the sparse M5 straps crossed its M4 bars. Cells
along the north and south edges sat up to 10 um from an M6 strap of VSS. And
the clock buffers beside the memories, at 20 to 35 uW each, sat at row ends
whose rails took current from one side only.

The grid now has M5 straps of its own over each memory (0.216 um, every
1.08 um a net), core M5 straps every 2.7 um a net (5.4 before), M6 straps of
0.16 um every 5.4 um a net (0.288 um every 10.8 before), and the clock tree
keeps its buffers 4 um from a memory's edge. The M5 tracks left to signals
fell from 89% to 79%. Global routing ended with 8 tracks of overflow on 7 gcell edges (3 tracks
before), which detailed routing cleared. The flow's router left its usual 6
markers between facing memories, which the sign-off's routing check does not
count.

The whole run (commit 1f41c0e, ``make signoff-lane SIGNOFF_FLAGS=--record``)
signed off, and wrote runs/signoff.csv.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        13 of 13 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 22 pin shapes on M6
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 48 of the die's 240 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lane-1
     - This run
   * - Setup slack, SS (func)
     - +46.8 ps
     - +48.6 ps
   * - Hold slack, FF / SS (func)
     - +6.3 ps / +38.5 ps
     - +11.7 ps / +29.9 ps
   * - Clock latency, skew, slew
     - 211 ps, 35 ps, 34.2 ps
     - 214 ps, 36 ps, 34.8 ps
   * - Placed cells, utilization
     - 35,979, 55.0%
     - 35,804, 54.9%
   * - Power at the workload (TT)
     - 63.7 mW
     - 63.8 mW, of which 37.7 mW in the memories
   * - Static IR drop, worst rail
     - 1.89%
     - 0.31% (2.14 mV)
   * - Mutants caught, all / control
     - 86.7% / 95%
     - 86.7% / 95%
   * - Lines and branches covered
     - 99.8% / 99.5%
     - 99.8% / 99.5%

The memories' power is their Liberty's (3.2 mW for each fakeram and 6.2 mW
for each register file), above the 1.2 to 2.5 mW at one access a cycle that
the specification gives for IR, so the drop is an upper bound.
``power.macro_mw`` adds to the Liberty figure and was left unset.

Left open by this run: the DRC deck ran on 48 of 240 windows, as the
sign-off draws them; five mutants survived (lane_control.sv:245,
lane_ingest.sv:213 and 378, fft_stage.sv:32, fft_pkg.sv:60).
