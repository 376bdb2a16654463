Router markers between the lane's memories
==========================================

The lane's ten memories hang from the north edge in four columns, from west
to east: seed memories, reorder buffers over the FFT delay lines, segment
buffers and output buffers. The two memories of each column face each other
across a pin channel, so the back of one column's east memory meets the back
of the next column's west memory. The first routing left six markers in the
lane's router report. All six lie where those backs meet, not across a pin
channel.

Markers
-------

.. list-table::
   :header-rows: 1

   * - Marker
     - Rule and layer
     - Box (um)
     - Objects
   * - 1
     - Metal spacing, M4
     - (54.088, 75.984) to (54.108, 117.984)
     - ``u_seed.g_macro[1]`` (R0) and ``u_reorder.g_macro[0]`` (MY)
   * - 2 to 5
     - Metal spacing, M1, M2, M3 and M4
     - (90.386, 75.984) to (90.396, 117.984)
     - ``u_reorder.g_macro[1]`` (R0) and ``u_segment.g_macro[0]`` (MY)
   * - 6
     - Metal spacing, M4
     - (143.404, 75.984) to (143.424, 117.984)
     - ``u_segment.g_macro[1]`` (R0) and ``u_output.g_macro[0]`` (MY)

Each box is as tall as the two memories' common height and as wide as the
gap between them. From build/cdd_lane/pnr/reports/route_drc.rpt and the end
of 10_route.log:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_reorder.g_macro\[0\].u_spectrum.u_macro inst:u_seed.g_macro\[1\].u_seed.u_macro
           bbox = (54.0880, 75.9840) - (54.1080, 117.9840) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_reorder.g_macro\[1\].u_spectrum.u_macro inst:u_segment.g_macro\[0\].u_segment.u_macro
           bbox = (90.3860, 75.9840) - (90.3960, 117.9840) on Layer M1

   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M1     M2     M3     M4
   Metal Spacing        1      1      1      3

Cause
-----

Each column was started at the previous column's east edge, snapped up to
the 0.054 um site grid. That left the memories 0.020, 0.010 and 0.020 um
apart. Every memory's LEF has an obstruction over its whole outline on M1 to
M4, so the two obstructions stand that close. The spacing rule is 0.018 um
on M1 to M3 and 0.072 um on M4 for shapes wider than 0.024 um. The 0.020 um
gaps therefore fail on M4 alone and the 0.010 um gap on all four layers. The
memories are fixed, so no routing round can clear them. Every marker names
two memories and no net, so the halo, the channel blockages, the memory
straps and pin access play no part.

The router's log also reports 661 violations that it does not count, because
a supply shape or a cell is involved. A DRC check of the routed database
lists all 667. Apart from the six, 659 are between one memory's M4 supply
bars, which end 0.048 um inside its edge, and the neighbour's obstruction,
0.058 to 0.068 um away. The other 2 are above the FFT delay lines. Each
delay line was placed against the reorder buffer above it and then moved
0.032 um down to put its pins on the M4 tracks, which leaves its top VSS
bar 0.032 um from the buffer.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD inst:u_seed.g_macro\[1\].u_seed.u_macro
           bbox = (54.0880, 76.3680) - (54.1560, 76.4640) on Layer M4
   violation type: Metal Spacing
           srcs: net:VSS inst:u_fft.u_stage1_line.u_macro
           bbox = (54.2080, 75.9520) - (62.3680, 75.9840) on Layer M4

These violations are real. With real memories in place of the abstracts,
their edge metal would stand 0.010 to 0.032 um apart. The sign-off deck
passed because it reads the memories as black boxes with their LEF pins
only, as its own note says.

Fix
---

flow/lane/macros.tcl now keeps one halo (``pnr(macro_halo)``, 1.08 um, 20
sites) between the backs of neighbouring columns and between memories
stacked in a column. The three gaps between columns are taken out of the
width that is shared among the pin channels. After snapping, the gaps are
1.088 to 1.100 um. The taps stage removes rows within a halo of each memory,
so the gaps hold no rows, cells, rails or M5 straps. The pin channels
narrow from 19.548 to 18.738 um, against the 12 um that the macro stage
requires, and the lowest memory edge stays at 32.904 um.

Results
-------

Both runs are ``make final-lane`` on four threads. The first run is the
unchanged flow, which reproduced the earlier markers and timing exactly.
Slack is the worst slack from reports/final.txt, after extraction. The
sign-off figures come from ``signoff run signoff/cdd_lane.toml --only
slack,clocks,electrical,drc``, which passed, and from signoff-lane-3 for the
first layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router markers
     - 6
     - 0
   * - Violations in the DRC check of the routed database
     - 667
     - 0
   * - Setup slack at SS, flow (ps)
     - +38.3
     - +42.5
   * - Hold slack at FF, flow (ps)
     - +11.5
     - +15.7
   * - Setup slack at SS, sign-off (ps)
     - +48.6
     - +57.8
   * - Hold slack at FF, sign-off (ps)
     - +11.7
     - +13.4
   * - Clock skew at SS, flow (ps)
     - 39.9
     - 45.6
   * - Clock buffers
     - 200
     - 279
   * - Cells / buffers
     - 35,804 / 2,922
     - 36,041 / 3,158
   * - Wire length (um)
     - 182,064
     - 180,265
   * - Global route overflow, first pass / final
     - 421 / 0
     - 766 / 0
   * - Detailed route (s)
     - 7.6
     - 8.1
   * - Lane flow (min:s)
     - 1:49
     - 1:58

The second run started at the macro stage. The floorplan and scan stages
that it skipped take about 2 s.

Open items
----------

The skew rose by 5.7 ps and the tree grew by 79 buffers, although slack
improved and the sign-off clock checks passed. The top has not been run
against the new lane views. Its two markers in 0.01 to 0.02 um gaps between
memories, in routing-1, are likely to have the same cause in the top's own
macro script. The lane's LVS, IR drop, gate-level simulation and
equivalence checks were not rerun. The sign-off DRC ran on 48 of the die's
240 windows. The floorplan section of doc/plan.rst still gives the pin
channels as 19.2 um.
