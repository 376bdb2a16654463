Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, in ps.
Hold is given once the clock tree is built. Area is standard-cell area in
um2 without the macros. A record of each run is in the file named in the
last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - lane
     - 8d1f8e5
     - synthesis
     - -66.9 (ideal clocks)
     - -17,736
     - 
     - 
     - 
     - 4,699
     - synthesis-1.rst
   * - synth-1
     - top
     - 8d1f8e5
     - synthesis
     - -98.8 (ideal clocks)
     - -20,911
     - 
     - 
     - 
     - 4,339
     - synthesis-1.rst
   * - place-1
     - lane
     - d296bed
     - global placement
     - -59.4
     - 
     - 
     - 
     - 
     - 
     - placement-1.rst
   * - place-2
     - lane
     - d296bed
     - global placement
     - +0.2
     - 0
     - 
     - 
     - 
     - 
     - placement-1.rst
   * - place-3
     - lane
     - d296bed
     - global placement
     - -43.5 and -137.7
     - 
     - 
     - 
     - 
     - 
     - placement-1.rst
   * - place-4
     - lane
     - 8d9d74d
     - global placement
     - +27.9
     - 0
     - 
     - 
     - 
     - 5,182
     - placement-1.rst
   * - place-4
     - top
     - 8d9d74d
     - global placement
     - +58.1
     - 0
     - 
     - 
     - 
     - 
     - placement-1.rst
   * - synth-2
     - lane
     - bde3d73
     - synthesis
     - +47.4 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 
     - synthesis-1.rst
   * - route-1
     - lane
     - 8268c96
     - routed GDS
     - +34.9
     - 0
     - +8.7 (FF)
     - 3
     - 6 (router)
     - 5,702
     - routing-1.rst
   * - route-1
     - top
     - 8268c96
     - routed GDS
     - +89.0
     - 0
     - +10.0 (FF)
     - 1
     - 14 (router)
     - 5,767
     - routing-1.rst
   * - signoff-lane-1
     - lane
     - d8126f6
     - whole sign-off
     - +46.8
     - 0
     - +6.3 (FF)
     - 
     - 0 (sign-off)
     - 5,707
     - signoff-lane-1.rst
   * - route-2
     - lane
     - 1f41c0e
     - routed GDS
     - +38.3
     - 0
     - +11.5 (FF)
     - 8
     - 6 (router)
     - 5,702
     - signoff-lane-2.rst
   * - route-2
     - top
     - 1f41c0e
     - routed GDS
     - +95.0
     - 0
     - +9.9 (FF)
     - 5
     - 0 (router)
     - 5,822
     - signoff-lane-2.rst
   * - signoff-lane-2
     - lane
     - 1f41c0e
     - whole sign-off, PASS
     - +48.6
     - 0
     - +11.7 (FF)
     - 
     - 0 (sign-off)
     - 5,693
     - signoff-lane-2.rst
   * - signoff-top-1
     - top
     - 1f41c0e
     - whole sign-off, FAIL (8 checks)
     - +100.7
     - 0
     - +9.5 (FF)
     - 
     - 13,308 (DRC)
     - 5,822
     - signoff-top-1.rst
   * - route-3
     - lane
     - 53eef29
     - routed GDS
     - +38.3
     - 0
     - +11.5 (FF)
     - 8
     - 6 (router)
     - 5,693
     - signoff-lane-3.rst
   * - route-3
     - top
     - 53eef29
     - routed GDS
     - +32.7
     - 0
     - +9.6 (FF)
     - 7
     - 0 (router)
     - 5,671
     - checks-1.rst
   * - signoff-lane-3
     - lane
     - 53eef29
     - whole sign-off, PASS
     - +48.6
     - 0
     - +11.7 (FF)
     - 
     - 0 (sign-off)
     - 5,693
     - signoff-lane-3.rst
   * - signoff-top-2
     - top
     - 53eef29
     - whole sign-off, FAIL (DRC), IR open
     - +41.1
     - 0
     - +8.8 (FF)
     - 
     - 495 (DRC)
     - 5,671
     - signoff-top-2.rst
   * - route-4
     - top
     - e50a20d
     - routed GDS
     - +31.8
     - 0
     - +9.7 (FF)
     - 2
     - 0 (router)
     - 5,672
     - checks-1.rst
   * - signoff-top-3
     - top
     - e50a20d
     - whole sign-off, OPEN (IR)
     - +39.4
     - 0
     - +9.4 (FF)
     - 
     - 0 (DRC)
     - 5,672
     - signoff-top-3.rst
   * - markers-1
     - lane
     - d93a293 with the placement of f96d306
     - routed GDS, router's DRC check
     - +42.5
     - 0
     - +15.7 (FF)
     - 0
     - 0 (router)
     - 
     - markers-1.rst
   * - lane-ir
     - lane
     - f655aea
     - power and IR: 42.5 mW, 0.35%
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-1.rst
   * - top-ir
     - top
     - f655aea
     - power and IR: lanes counted at 0 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-1.rst
   * - top-ir2
     - top
     - f96d306
     - power and IR: extraction failed on a stale top
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-1.rst
   * - top-ir-pad
     - top
     - 2fc2cda (8 x 8 Pad vias)
     - power and IR: 187.5 mW, 1.63%
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-1.rst
   * - signoff-lane-4
     - lane
     - f96d306
     - whole sign-off, FAIL (lock, record)
     - +51.8
     - 0
     - +6.0 (FF)
     - 
     - 0 (DRC)
     - 5,720
     - signoff-lane-4.rst
   * - ci-1
     - lane
     - a536282
     - CI through global placement and the placed proof
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-1.rst
   * - signoff-lane-5
     - lane
     - 2fc2cda
     - whole sign-off from a clean checkout, PASS
     - +33.4
     - 0
     - +8.3 (FF)
     - 
     - 0 (DRC)
     - 5,720
     - signoff-release-1.rst
   * - signoff-top-4
     - top
     - 2fc2cda
     - whole sign-off from a clean checkout, PASS
     - +38.1
     - 0
     - +10.4 (FF)
     - 
     - 0 (DRC)
     - 5,710
     - signoff-release-1.rst
   * - release-lane
     - lane
     - 2fc2cda
     - sign-off with the release bars, PASS
     - +33.4
     - 0
     - +8.3 (FF)
     - 
     - 0 (DRC)
     - 5,720
     - release-1.rst
   * - release-top
     - top
     - 2fc2cda
     - sign-off with the release bars, PASS
     - +38.1
     - 0
     - +10.4 (FF)
     - 
     - 0 (DRC)
     - 5,710
     - release-1.rst
   * - drc-seeds
     - both
     - 2fc2cda
     - drc check, seeds 1 to 3 at each level, PASS
     - 
     - 
     - 
     - 
     - 0 (DRC)
     - 
     - drc-seeds-1.rst
   * - recovery-lane
     - lane
     - 3763c96
     - whole sign-off of the recovered lane, 27 passed, record failed
     - +48.7
     - 0
     - +11.0 (FF)
     - 
     - 0 (DRC)
     - 4,913
     - recovery-1.rst
   * - recovery-top
     - top
     - 7fcfba3
     - whole sign-off stopped after the grid check failed (Pad strap cut off)
     - 
     - 
     - 
     - 
     - 
     - 
     - recovery-1.rst
   * - signoff-lane-6
     - lane
     - 07eb106
     - whole sign-off from a clean checkout, PASS
     - +48.1
     - 0
     - +11.8 (FF)
     - 
     - 0 (DRC)
     - 4,888
     - signoff-release-2.rst
   * - signoff-top-5
     - top
     - 07eb106
     - whole sign-off from a clean checkout, PASS
     - +60.0
     - 0
     - +11.3 (FF)
     - 
     - 0 (DRC)
     - 5,233
     - signoff-release-2.rst
   * - drc-seeds-2
     - both
     - 07eb106
     - drc check, seeds 4 to 6 at each level, PASS
     - 
     - 
     - 
     - 
     - 0 (DRC)
     - 
     - drc-seeds-2.rst
   * - handoff-1
     - both
     - 07eb106
     - make handoff, top's SDC check FAIL (1.53 ps at TT)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-2.rst
   * - signoff-lane-7
     - lane
     - 3747baf
     - release run, whole sign-off from a clean checkout, PASS
     - +48.1
     - 0
     - +11.8 (FF)
     - 
     - 0 (DRC)
     - 4,888
     - release-2.rst
   * - signoff-top-6
     - top
     - 3747baf
     - release run, whole sign-off from a clean checkout, PASS
     - +60.0
     - 0
     - +11.3 (FF)
     - 
     - 0 (DRC)
     - 5,233
     - release-2.rst
   * - release-lane-2
     - lane
     - 3747baf
     - sign-off with the release bars, PASS
     - +48.1
     - 0
     - +11.8 (FF)
     - 
     - 0 (DRC)
     - 4,888
     - release-2.rst
   * - release-top-2
     - top
     - 3747baf
     - sign-off with the release bars, PASS
     - +60.0
     - 0
     - +11.3 (FF)
     - 
     - 0 (DRC)
     - 5,233
     - release-2.rst
   * - lead-trial-1
     - lane
     - 87ffb70 and runs/lead-trial-1.patch
     - routed, 12 sign-off checks PASS; not taken
     - +52.7
     - 0
     - +8.2 (FF)
     - 
     - 
     - 4,888
     - lead-trial-1.rst
   * - ci-3
     - both
     - 0969942
     - CI on a fresh clone, 16 of 16 steps PASS in 637 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-3.rst
   * - eco-trial-1
     - lane
     - 8433b81, eco/lane-trial.patch, a base with spares
     - metal-only ECO to hand-off, 6 sign-off checks PASS; not taken
     - +43.7
     - 0
     - +9.2 (FF)
     - 
     - 0 (router)
     - 
     - eco-trial-1.rst
   * - eco-trial-1
     - top
     - 8433b81, eco/top-trial.patch, a base with spares
     - metal-only ECO to hand-off, 6 sign-off checks PASS; not taken
     - +52.5
     - 0
     - +10.1 (FF)
     - 
     - 0 (router)
     - 
     - eco-trial-1.rst
   * - spares-1
     - both
     - 9b4e3cb and the spare groups (0741c81)
     - routed, 6 sign-off checks PASS at each level
     - +53.2 / +51.0
     - 0
     - +11.7 / +9.6 (FF)
     - 
     - 
     - 
     - spares-1.rst
   * - clock-branch-1
     - both
     - 9b4e3cb and the memory branch (88f31b0)
     - routed, 8 sign-off checks PASS at each level, memory clock reports PASS
     - +44.4 / +59.1
     - 0
     - +11.3 / +9.4 (FF)
     - 
     - 
     - 
     - clock-branch-1.rst
   * - release-3
     - lane
     - 0d04328
     - whole sign-off from a clean checkout, PASS
     - +50.0
     - 0
     - +10.1 (FF)
     - 
     - 0 (DRC)
     - 4,962
     - release-3.rst
   * - release-3
     - top
     - 0d04328
     - whole sign-off from a clean checkout, PASS; hold margin missed, not released
     - +39.6
     - 0
     - +3.0 (FF)
     - 
     - 0 (DRC)
     - 
     - release-3.rst
   * - drc-seeds-3
     - lane
     - 0d04328
     - drc on seeds 7 to 9, PASS
     - 
     - 
     - 
     - 
     - 0 (DRC)
     - 
     - drc-seeds-3.rst
   * - eco-trial-2
     - both
     - 0d04328
     - metal-only ECO to hand-off on the release run's layout, 7 sign-off checks PASS at each level; lane ECO whole sign-off PASS
     - +40.9 / +28.1 (flow)
     - 0
     - +10.2 / +10.5 (flow, FF)
     - 
     - 0 (router)
     - 
     - eco-trial-2.rst
   * - ci-4
     - both
     - 9aed200, 4a81716
     - CI on a fresh clone, 16 of 16 steps PASS in 657 and 696 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-4.rst
   * - hold-stage-1
     - both
     - 8ee1265 on the first release run's layout
     - hold repair on the routed layout; sign-off slack PASS in the top, flat timing PASS
     - +40.4 (top)
     - 0
     - +14.7 (top, FF); +11.6 (flat)
     - 
     - 0 (router)
     - 
     - hold-stage-1.rst
   * - release-4
     - lane
     - 8ee1265
     - whole sign-off from a clean checkout, PASS; release 1.2
     - +50.0
     - 0
     - +10.1 (FF)
     - 
     - 0 (DRC)
     - 4,962
     - release-4.rst
   * - release-4
     - top
     - 8ee1265
     - whole sign-off from a clean checkout, PASS; release 1.2
     - +40.4
     - 0
     - +14.7 (FF)
     - 
     - 0 (DRC)
     - 5,348
     - release-4.rst
   * - drc-seeds-4
     - top
     - 8ee1265
     - drc on seeds 7 to 9, PASS
     - 
     - 
     - 
     - 
     - 0 (DRC)
     - 
     - drc-seeds-4.rst
   * - eco-trial-3
     - both
     - 8ee1265
     - metal-only ECO to hand-off on release 1.2's layout; whole sign-offs of the top's and the lane's ECO configurations and of the top with the ECO'd lane PASS (the top's first failed levels)
     - +40.9 / +35.9 (flow)
     - 0
     - +10.2 / +14.9 (flow, FF)
     - 
     - 0 (router)
     - 
     - eco-trial-3.rst
   * - ci-5
     - both
     - 8ee1265
     - CI on a fresh clone, 16 of 16 steps PASS in 743 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-5.rst
   * - ci-6
     - both
     - 6164a29
     - CI on a fresh clone, 16 of 16 steps PASS in 496 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-5.rst
   * - xcheck-netlist-1
     - both
     - 8ee1265 (inputs)
     - four-state reset check on the routed netlists of release 1.2 and of the ECO trials, PASS; seen to fail on bad netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - xcheck-netlist-1.rst
   * - gds-stamps-1
     - both
     - 50c8b78
     - two merges of one DEF give identical GDS bytes
     - 
     - 
     - 
     - 
     - 
     - 
     - gds-stamps-1.rst
   * - mutants-4
     - lane
     - 8ee1265 (inputs)
     - five mutants-only sign-offs, 29 of 30 each; mutant 9's proof killed at its 20 s limit on a slow machine
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-4.rst
   * - eco-clear-1
     - both
     - d624231 and later
     - release 1.3's CLEAR as a metal-only ECO: lane PASS (stage and whole sign-off of cdd_lane-eco); top not closed in twelve tries
     - lane +43.5 (sign-off); top -88 at best (flow)
     - 
     - lane +10.1 (FF)
     - 
     - 0 (router)
     - 
     - eco-clear-1.rst
   * - ci-7
     - both
     - aef1d4b, 79070d4, cb58c10
     - CI on fresh clones, 19 of 19 steps PASS (676 s, 472 s and 454 s), with the locked bench and the CLEAR benches on the patched RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-7.rst
   * - resets-1
     - top
     - ca14fec, a1be9da, 0154a5c
     - reset mends: tests/resets/ fail on 84ac9d9's RTL and pass on the mended RTL and its routed netlists; the top's hold stage moved two shut-in buffers and routed again
     - +41.4 (flow, hold stage)
     - 0
     - +14.7 (FF, flow)
     - 
     - 0 (router, after a second route)
     - 5351
     - resets-1.rst
   * - release-5a
     - both
     - 0154a5c
     - clean-checkout make signoff: SIGNOFF PASS at both levels and the project's checks; not released, as 396 top pins had moved
     - lane +50.0, top +46.2 (sign-off)
     - 0
     - lane +10.1, top +14.2 (FF)
     - 
     - 0
     - 4962 / 5351
     - release-5.rst
   * - release-5
     - both
     - 81bce42, checks at 8a3d08a
     - release 1.2.1: clean-checkout make signoff, SIGNOFF PASS at both levels, release 1.2's pins; flat timing failed on a script error and passed at 8a3d08a; top release bars PASS
     - lane +50.0, top +38.3, flat +31.8
     - 0
     - lane +10.1, top +14.0, flat +11.6 (FF)
     - 
     - 0
     - 4962 / 5305
     - release-5.rst
   * - ci-8
     - both
     - 0154a5c, ed56824
     - CI on fresh clones, 17 of 17 steps PASS (506 s and 491 s), with the reset benches
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-8.rst
   * - handoff-1
     - both
     - 62f4e18
     - clean-checkout make handoff of release 1.2.1's layouts (byte for byte), plain SDC per mode and corner; check PASS at both levels, 0.000 ps apart, the top's 7 port-to-port pairs included; the extended check fails on 1.2.1's single shift file
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff-1.rst
   * - ci-9
     - both
     - b213a84
     - CI on a fresh clone, 17 of 17 steps PASS (532 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - ci-9.rst
