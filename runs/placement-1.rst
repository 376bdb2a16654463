First placement
===============

The lane was taken through its floorplan, scan swap, macro placement, taps,
power grid, pins and timing-driven global placement four times, then the top
once against the placed lane's views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane worst slack (ps)
   * - place-1
     - first run
     - -59.4
   * - place-2
     - the synthesis don't-use list applied in placement
     - +0.2
   * - place-3
     - region fences for the multiplier registers
     - -43.5 and -137.7
   * - place-4
     - fences dropped, partial blockages in the macro pin channels
     - +27.9

The first run's timing-driven placement sized cells to the kit's weak
``*xp*`` variants, which synthesis had barred. Barring them in the flow too
brought the lane to +0.2 ps. Fencing the multipliers' registers spread them
and cost slack, so the fences were dropped. Capping the cell density in the
macro pin channels at 40% moved all 1,742 multiplier registers out of them
(325 had sat in the reorder buffer's channel) and gave +27.9 ps, with no
failing endpoint. The worst lane path now starts at the ``result_ready`` input,
whose budget leaves 400 ps inside the lane, and the worst register path is in
stage 2's W8 rotator (+32.9 ps).

The top, with lanes N, FS, FN and S around 11.9 um channels and the fold banks
in two rows of four, placed with +58.1 ps and no failing endpoint. Its worst
path is in a fold engine's Stokes products.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Die (um)
     - 196.72 x 118.26
     - 501.66 x 250.83
   * - Utilization, sized / placed
     - 53.0% / 53.4%
     - 51.9% / 52.8%
   * - Pins
     - 191 on the east edge, M4 and M6, below 24 um
     - 200 ingest, 67 readout, 159 north
   * - M5 / M6 free tracks
     - 89.3% / 91.8%
     - 

The placed utilization includes the sizing done during timing-driven
placement (2 to 6% of cell area). Hold, routing and IR were not run at this
stage.
