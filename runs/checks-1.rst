Project checks on the final layouts
===================================

These checks ran on the final layouts: the lane of route-3 (commit 53eef29),
as signed off in signoff-lane-3, and the top of route-4 (commit e50a20d),
as signed off in signoff-top-3.

Flat timing
-----------

``make flat-timing`` reads both netlists, each lane copy with its own
parasitics, and times the whole hierarchy at each corner and mode in a
session of its own. It passed.

.. code-block:: text

   slow func    setup   WNS 0.00   worst  +31.79 ps
                hold    WNS 0.00   worst  +24.84 ps
     lane boundary, worst slack in ps
       u_lane0  setup   111.07  hold   119.83
       u_lane1  setup   104.84  hold   123.02
       u_lane2  setup   125.72  hold   116.02
       u_lane3  setup   114.42  hold   112.57
   slow shift   hold    worst  +24.84 ps
   fast func    hold    worst   +9.72 ps

Scan shift
----------

``make scan-shift`` pushes a pattern through every chain of the routed
netlists at 100 MHz. Both passed: 4 chains of 1,792 and 1,793 flops in the
lane, and 20 chains at the top, 19 on ``clk`` of 1,880 to 1,886 flops (each
of the first 16 through a lane's chain) and one of 1,271 flops on ``hclk``. A copy of the lane netlist
with one scan input tied low failed, with 889 wrong bits on chain 1.

Design figures
--------------

``make figures-lane figures-top`` gives the threshold mix, utilization,
channels and clocks of each level, and the clock across the levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - SLVT share of cells (at most 25%)
     - 3.6% (1,273 of 35,804)
     - 2.4% (800 of 33,271)
   * - LVT share of cells
     - 10.3%
     - 10.5%
   * - Utilization after routing
     - 54.5% (placement started at 53%)
     - 53.1% of the core less the lane outlines (started at 52%)
   * - Channels between lanes (at most 12 um)
     -
     - 11.88 um on both sides
   * - ``clk`` insertion at SS
     - 184.3 to 249.1 ps
     - 276.7 to 380.2 ps over both levels; the top adds about 116 to 131 ps
       to each lane's own
   * - ``hclk`` insertion at SS
     -
     - 139.7 to 198.4 ps
