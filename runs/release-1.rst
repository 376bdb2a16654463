Release 1.0
===========

Release 1.0 is cut from commit 2fc2cda. Its release run is the whole
sign-off of that commit from a clean checkout with build/ empty
(runs/signoff-release-1.rst): SIGNOFF PASS at both levels, and the project's
checks passed. On the databases of that run, the sign-off command then ran
with the release bars at each level, each with its own output folder
(``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME``),
the drc check ran with three further seeds at each level
(runs/drc-seeds-1.rst), and ``make handoff`` built the views. The commits
after 2fc2cda change records, documents, CI and the project's analysis
scripts, not the design or its flow.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS cdd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the mutants count the design's own testbench alone, without
the lane bench (tb/lane_tb.sv). The lane's mutants then stand at 26 of 30
and 19 of 20, which meets the bars of 26 and 14; survivors 1 and 33 are
caught by the lane bench, and 8, 32 and 101 are proved equal to the
original (runs/mutants-2.rst).

Hand-off
--------

``make handoff`` built every view of both levels from the release
databases and checked the plain SDCs against the original constraints at
each mode and corner (at most 0.34 ps apart in the lane and 0.26 ps in the
top, against 1 ps). The checksums of build/handoff/NAME/SHA256SUMS begin:

=====================  ================  ================
File                   ``cdd_lane``      ``cdd_top``
=====================  ================  ================
``.gds``               dd2911939dbecab5  9765a009642268ef
``.lef``               19e221cb2e16760f  ff30c7d004dff29b
``_slow.lib``          9c3e22e3e69b6d46  3c84d7e8ac25bf31
``_fast.lib``          9944dcac4df020b9  2819fb504aef6f5c
``_typical.lib``       e826a1e4b2dd88ea  733090cc2cdc8f9e
``.v``                 6fc1b9f20d0d65e8  646dbd368d235530
``.spef``              62a7e5a312775296  5c0d25b27279f823
``.def``               9f80d0068a852384  a7758b77564ce63b
``.func.sdc``          43060f2171d7b617  e2c7e257ce9e868f
``.shift.sdc``         3ceb8df66c7823e6  d883396baf954177
=====================  ================  ================

Comparison with the documents
-----------------------------

Every figure in the README's table, in doc/plan.rst and in
doc/integration.rst was compared with the release run and now comes from
it: slack, hold, power, IR drop per rail and lane, the memory power table,
coverage, mutants, the threshold mix, utilization, channels and clock
latencies. Figures of earlier runs stay in their own records, which name
their runs.
