First routing
=============

Both levels were taken from global placement through scan stitching, the
clock trees, setup and hold repair at the slow and fast corners in both
modes, routing, fill and the GDS merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane setup SS / hold FF (ps)
     - Top setup SS / hold FF (ps)
   * - Legalized
     - -9.1 / -4.4
     - -24.1 / -3.0
   * - Clock tree and repair
     - +35.1 / +10.1
     - +32.8 / +6.2
   * - Global route, repaired
     - +29.4 / +20.0
     - +85.0 / +10.2
   * - Routed and extracted
     - +34.9 / +8.7
     - +89.0 / +10.0

Global-route overflow fell from 171 tracks to 3 in the lane and from 10,471 to
1 in the top. The lane's router left 6 spacing markers between facing memories,
which the sign-off router check did not count. The top's router left 14: 12
where the top's M6 straps stop 0.10 um from the lanes' M6 pins, and 2 in gaps
of 0.01 to 0.02 um between memory obstructions left by snapping the columns
to the site grid. Both need the floorplan and grid scripts changed (a halo
around the lanes in the top's grid, and abutting or properly spaced memory
columns).

The first top run failed removal at the core reset synchronizer in shift mode
(-11.7 ps) and slew at the lanes' ``test_mode`` pins (0.398 ns against 0.320
ns). Repairing in both modes fixed the first. The second came from repair
under case analysis, where the estimates leave out the wires of constant
nets, so the test controls are now repaired free of it. A repair after global
route added about 3,800 buffers over the lanes for edge rates that no limit
asks for, and was left out. With these, the top's slack, clock and electrical
checks passed against the routed lane's views: setup +94.2 ps at SS, hold
+9.9 ps at FF, clock latency 323 ps and skew 43 ps.

These runs used three threads; the stamps count the thread count, so a run
with the default four threads rebuilds every stage once.
