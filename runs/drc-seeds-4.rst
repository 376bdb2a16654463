DRC on further windows, release 1.2
===================================

The sign-off's DRC runs the kit's deck on a sample of each die's windows,
drawn from a seed. For release 1.2 each level's drc check ran with seeds 7,
8 and 9, which no earlier release used (``signoff run signoff/NAME.toml
--only drc --seed N -j 2 --out build/signoff-seeds/NAME-seedN``).

* Top: the three runs ran side by side, beside the release run, on the
  databases of commit 8ee1265 in build/. Their DEF, netlists, parasitics
  and views are byte for byte those of the release run
  (runs/release-4.rst), and their GDS differs from the release run's only
  in the time stamps of its records, which KLayout's layout comparison
  finds identical.
* Lane: the lane of release 1.2 is the lane of the first release run of
  release 1.2 (runs/release-3.rst): the same DEF byte for byte
  (c197deba67e9f951), and a GDS that KLayout's layout comparison finds
  identical to that run's. Its seeds 7, 8 and 9 ran on that lane
  (runs/drc-seeds-3.rst) and stand for this release.

Every run passed, with no marker in a judged rule.

======  ====  ===================  ====================  ======  ==========
Level   Seed  Windows              Stock-rule markers    Result  Time
======  ====  ===================  ====================  ======  ==========
lane    7     48 of 240            27,428                PASS    23 min
lane    8     48 of 240            28,264                PASS    23 min
lane    9     48 of 240            28,871                PASS    24 min
top     7     250 of 1,250         454,312               PASS    90 min
top     8     250 of 1,250         443,690               PASS    91 min
top     9     250 of 1,250         446,450               PASS    93 min
======  ====  ===================  ====================  ======  ==========

The markers counted are those in the rules that stock blocks break too,
which the sign-off does not judge. Their counts differ from seed to seed,
which shows that each seed drew other windows. The reports do not list the
windows that a seed drew, so the windows that the seeds of all releases
cover together were not counted.
