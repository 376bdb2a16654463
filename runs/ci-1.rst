CI with the placed lane proved
==============================

CI runs the lane's flow through global placement and scan stitching, then
proves the placed lane equal to its RTL. Unless a row says otherwise, the
runs below were on commit d93a293, from a fresh clone with an empty HOME,
pinned to CPUs 4 to 7.

Placed lane proof
-----------------

The earlier proof of the placed lane (``make equiv-placed-lane``) read the
netlist before stitching, kept the scan outputs, named a reset and had no
hints from synthesis. It ran 14 minutes and ended with no answer, which
fails. The proof now reads the netlist of the stitched lane
(``build/cdd_lane/pnr/8_scan.odb``), which holds the 7,171 scan flops, the
repair buffers, the four chains with their 55 lockup latches and the scan_en
buffers. It holds scan_en at 0 and takes ``scan_out`` off a reference written
for the proof and off a copy of the netlist, because the RTL ties these
outputs low. The scan swap keeps every flop's name from synthesis, so the
registers are paired by the stages that synthesis leaves for the checker.
Without them the proof had no answer.

The lockup latches have no partner in the RTL and stay open while their
clock gate is shut. The checker's guard against new glitches on clocks and
resets refuses them, and every other setting it offers for such registers was
refused or had no answer. That guard is therefore off for the placed proof
and stays on for the synthesized one, which CI keeps. The wall budget is 300
s. The jobs tried, with the checker's own lines, are recorded under tools/.

.. list-table::
   :header-rows: 1

   * - Proof
     - Netlist
     - Result
     - Time
   * - ``make equiv-lane``
     - synthesized lane
     - proved
     - 24 s
   * - ``make equiv-placed-lane``
     - stitched, placed lane
     - proved
     - 27 s (proof alone 24 s, 1.7 GB)
   * - ``make equiv-placed-lane``
     - the same, one XOR2 changed to XNOR2
     - failed, no answer (exit 2)
     - 90 s
   * - ``make equiv-placed-lane``
     - the same, the repair buffer before ``status_discard`` changed to an
       inverter
     - failed, difference at ``status_discard`` (exit 1)
     - 66 s
   * - ``make equiv-placed-lane``
     - stitched lane of main at f96d306 (memory clock gates, fixed reset mux)
     - proved
     - 26 s

Note that the first bad netlist ended with no answer rather than a
difference, although 1,368 points were found to differ. A proof only passes
on exit 0.

CI time
-------

The steps ran one after another, and the two function sign-offs alone took
14 of the 19 minutes. ``scripts/ci.py`` now runs four queues side by side,
each on its own CPU set and each step with its own log in ``build/ci/``.
Steps that build the same files share a queue, because two make runs on one
target race. A step that needs the results of a failed step is not run and
fails. The
run ends with a table of every step's verdict and time.

.. list-table::
   :header-rows: 1

   * - Queue
     - CPUs on a 15-core machine
     - Steps
     - Time alone on 4 CPUs
   * - 1
     - 0-3
     - lane through global placement, both lane proofs, floorplan targets,
       early sign-off of the lane
     - 202 s
   * - 2
     - 4-7
     - sign-off function of the lane
     - 327 s
   * - 3
     - 8-11
     - sign-off function of the top
     - 535 s
   * - 4
     - 12-14
     - lock, model, unit benches, top synthesis, early sign-off of the top
     - 121 s

.. list-table::
   :header-rows: 1

   * - Step
     - Before, in sequence (s)
     - After, alone in its queue (s)
     - After, four queues on 4 CPUs (s)
   * - lock
     - 1
     - 1
     - 1
   * - model
     - 3
     - 3
     - 2
   * - unit benches
     - 5
     - 5
     - 9
   * - sign-off function, lane
     - 327
     - 327
     - 798
   * - sign-off function, top
     - 535
     - 535
     - 1,002
   * - lane through global placement
     - 43
     - 44
     - 59
   * - lane equivalence, synthesized
     - 28
     - 24
     - 51
   * - lane equivalence, placed
     -
     - 27
     - 62
   * - floorplan targets
     - 4
     - 3
     - 5
   * - early sign-off, lane
     - 100
     - 103
     - 255
   * - top synthesis
     - 18
     - 18
     - 27
   * - early sign-off, top
     - 94
     - 94
     - 188
   * - Whole run
     - 1,158
     - 535 (longest queue)
     - 1,002

The closing lines of the run on four CPUs:

.. code-block:: text

   ci: wall time 1002 s, logs in build/ci
   ci: 12 passed, 0 failed

The earlier figure of about 26 minutes was not seen here, since the same
sequence took 19.3 minutes. On a 15-core CI machine the run should take
about as long as the top's function sign-off, 9 minutes. Even with all four
queues on the same 4 CPUs it took 16.7 minutes. A run of the same kind
peaked at 5.2 GB.

What was left unchecked
-----------------------

* These runs were held to four CPUs. A later run of ``.ci/run`` on a clean
  clone of commit d793e1c, with empty HOME and all 15 CPUs, passed its 12
  steps in 8 min 51 s, the top's function sign-off taking 530 s.
* Glitches on clocks and resets are not checked on the placed netlist.
* The sign-off command prints some messages of git on the CI console on its
  first run in a clone, outside the step logs.
