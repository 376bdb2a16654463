DRC on further windows, release 1.2
===================================

The sign-off's DRC runs the kit's deck on a sample of each die's windows,
drawn from a seed. On the lane's databases in build/, which are byte for
byte those of the first release run of release 1.2 (runs/release-3.rst),
the drc check ran again with seeds 7, 8 and 9, which no earlier release
used (``signoff run signoff/cdd_lane.toml --only drc --seed N -j 2 --out
build/signoff-seeds/cdd_lane-seedN``). The three runs ran side by side,
beside the release run, and every one passed, with no marker in a judged
rule. The top's three seeds ran on the candidate's top, which was stale
(runs/release-3.rst), and were stopped after about 80 minutes with some
100 of their 250 windows done; they are to run again on the released top.

======  ====  ===================  ====================  ======  ==========
Level   Seed  Windows              Stock-rule markers    Result  Time
======  ====  ===================  ====================  ======  ==========
lane    7     48 of 240            27,428                PASS    23 min
lane    8     48 of 240            28,264                PASS    23 min
lane    9     48 of 240            28,871                PASS    24 min
======  ====  ===================  ====================  ======  ==========

The reports do not list the windows that a seed drew, so the windows that
the seeds of all releases cover together were not counted.
