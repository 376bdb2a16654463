DRC on further windows, release 1.1
===================================

The sign-off's DRC runs the kit's deck on a sample of each die's windows,
drawn from a seed. On the databases of the release 1.1 candidate (the
clean-checkout run of commit 07eb106 in runs/signoff-release-2.rst), the
drc check ran again at each level with seeds 4, 5 and 6, which release 1.0
did not use (``signoff run signoff/NAME.toml --only drc --seed N -j 2 --out
build/signoff-seeds/NAME-seedN``). The three runs of a level ran side by
side, beside the sign-off with the release bars. Every run passed, with no
marker in a judged rule.

The release run of commit 3747baf (runs/release-2.rst) built the same
layout: its DEF, netlists, parasitics and views are byte for byte those of
07eb106, and its GDS differs only in the time stamps of its records, which
klayout's layout comparison finds identical. These runs therefore also
stand for the release databases.

======  ====  ===================  ====================  ======  ==========
Level   Seed  Windows              Stock-rule markers    Result  Time
======  ====  ===================  ====================  ======  ==========
lane    none  48 of 240            28,146                PASS    release bars
lane    4     48 of 240            27,487                PASS    20 min
lane    5     48 of 240            28,451                PASS    20 min
lane    6     48 of 240            28,065                PASS    20 min
top     none  250 of 1,250         443,225               PASS    release bars
top     4     250 of 1,250         436,748               PASS    81 min
top     5     250 of 1,250         431,069               PASS    80 min
top     6     250 of 1,250         452,984               PASS    80 min
======  ====  ===================  ====================  ======  ==========

The markers counted are those in the rules that stock blocks break too,
which the sign-off does not judge. Their counts differ from seed to seed,
which shows that each seed drew other windows. The reports do not list the
windows, so the number of distinct windows that the four runs of a level
covered together was not measured. At most they cover 192 of the lane's 240
windows and 1,000 of the top's 1,250.

The memories are black boxes to the deck, so spacing between two memories
is checked only by the router's own check of each routed database, which
lists no marker at either level (runs/signoff-release-2.rst).
