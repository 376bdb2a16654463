DRC on further windows
======================

The sign-off's DRC runs the kit's deck on a sample of each die's windows,
drawn from a seed. On the release databases of commit 2fc2cda (the
whole sign-off in runs/signoff-release-1.rst), the drc check ran again at
each level with three further seeds, each with its own output folder
(``signoff run signoff/NAME.toml --only drc --seed N --out
build/signoff-seeds/NAME-seedN``). Every run passed, with no marker in a
judged rule.

======  ====  ===================  ====================  ======  ==========
Level   Seed  Windows              Stock-rule markers    Result  Time
======  ====  ===================  ====================  ======  ==========
lane    none  48 of 240            30,204                PASS    whole run
lane    1     48 of 240            29,079                PASS    21 min
lane    2     48 of 240            29,486                PASS    20 min
lane    3     48 of 240            29,430                PASS    19 min
top     none  266 of 1,326         496,570               PASS    whole run
top     1     266 of 1,326         501,459               PASS    64 min
top     2     266 of 1,326         504,972               PASS    62 min
top     3     266 of 1,326         496,729               PASS    61 min
======  ====  ===================  ====================  ======  ==========

The counts of markers in the rules that stock blocks break too (which the
sign-off does not judge) differ from run to run, which shows that each seed
drew other windows. The reports do not list the windows, so how many
distinct windows the four runs of a level covered together was not
measured; at most they cover 192 of the lane's 240 windows and 1,064 of the
top's 1,326.

The memories are black boxes to the deck. Spacing between two memories is
therefore checked only by the router's own check of the routed database,
which found no fault in the lane after the memories were set a halo apart
(runs/markers-1.rst). The top's middle fold banks abut exactly, and that
check was not run on the top.
