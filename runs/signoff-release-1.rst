Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
2fc2cda with build/ empty. It synthesized both levels, took each to a routed
GDS, ran the sign-off command on the lane (signoff-lane-5) and then on the
top (signoff-top-4), and ran the project's own checks. Every step passed,
in 106 minutes on a machine shared with other runs. The records of the
figures in runs/signoff.csv come from this run.

.. code-block:: text

   SIGNOFF PASS cdd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS        cdd_lane, 4 chains, 3590 shift cycles at 10 ns
   SCAN PASS        cdd_top, 20 chains, 3776 shift cycles at 10 ns
   XCHECK PASS
   flat timing: PASS
   design figures: cdd_top PASS, 0 failed

Figures
-------

=================================  ===================  ======================
Figure                             Before               This run
=================================  ===================  ======================
Lane setup slack, SS               +48.6 ps (lane-3)    +33.4 ps
Lane hold slack, FF / SS           +11.7 ps / n.a.      +8.3 ps / +25.4 ps
Top setup slack, SS                +39.4 ps (top-3)     +38.1 ps
Top hold slack, FF / SS            +9.4 ps / +24.7 ps   +10.4 ps / +24.7 ps
Flat setup, SS                     +31.8 ps             +23.0 ps
Flat hold, FF / SS                 +9.7 ps / +24.8 ps   +10.4 ps / +24.9 ps
Lane workload power                63.8 mW              42.4 mW
Top workload power, four lanes in  292.6 mW             187.1 mW
Lane IR drop                       0.35%                0.34%
Top IR drop, VDD / VSS             2.72% / 2.94%        1.57% / 1.50%
Worst lane placement               ``u_lane1``          ``u_lane1``
Lane mutants caught                26/30, 19/20         28/30, 19/20
Top mutants caught                 29/30, 19/20         30/30, 19/20
Coverage, lines / branches         99.8% / 99.5%        99.8% / 99.6%
SLVT share, lane / top own cells   3.6% / 2.4%          3.0% / 1.9%
Utilization after routing          54.5% / 53.1%        54.7% / 53.2%
Die (um)                           as frozen            as frozen
=================================  ===================  ======================

At peak the drops at ``u_lane1`` add to 1.90% (0.34% + 1.57%), within the
2.4% that the specification's 3% at 1.25 times peak allows. The IR maps of
both rails (runs/ir_map_VDD.png, runs/ir_map_VSS.png) come from this run
and name ``u_lane1`` (FS, south-west, beside the fuse keep-out) as the worst
lane placement, at 10.97 mV on VDD. The top outside the lanes drops at most
0.97%.

The lane's hold at FF (+8.3 ps) is set by the input port path from
``cfg_data``, whose budget starts at the mean clock arrival. In flat timing,
where the top's register launches it, hold inside and at the lanes is
+10.4 ps at FF, and the lane boundary paths keep over 114 ps of setup and
135 ps of hold.

What was not checked
--------------------

* DRC ran on the sign-off's sample of windows: 48 of the lane's 240 and 266
  of the top's 1,326. Further seeds are recorded separately.
* The memories are black boxes in DRC and LVS, traced at their LEF pins,
  and their power and timing rest on typical-only views.
* The scan shift simulation checks the chains, not the memories, whose
  contents a scan test leaves undefined.
