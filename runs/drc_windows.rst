DRC sign-off on release 1.0's layout
====================================

The drc check of the sign-off command runs the kit's deck on a sample of
the die's windows of about 10 x 10 um, drawn from its seed. On the final
layout of release 1.0 (the same final DEF as the runs ``full-4`` and
``release-1.0``) we ran the default draw in the whole runs and the check
alone with seeds 2 to 8, each with its own output folder and 6 cores::

    signoff run signoff/roseburg_swc.toml --only drc --seed N -j 6 --out build/signoff/drc-seedN

Each seed took 43 to 49 minutes. Every run passed, and each printed the
note "the deck ran on 173 of the die's 864 windows; --seed draws others".

==========  =======  ==================================  ==================
Run         Verdict  Markers outside the stock rules     Stock markers
==========  =======  ==================================  ==================
full-4      pass     0                                   237,320
drc-seed2   pass     0                                   234,473
drc-seed3   pass     0                                   246,984
drc-seed4   pass     0                                   240,125
drc-seed5   pass     0                                   242,344
drc-seed6   pass     0                                   242,412
drc-seed7   pass     0                                   242,607
drc-seed8   pass     0                                   230,747
==========  =======  ==================================  ==================

The stock markers lie in 16 rules that stock blocks break too, which the
check counts but does not judge. The check samples windows, so a window
that no seed drew was not checked. The draws come back to the windows with
standard cells, and those over a macro (its abstract, pins and the power
grid) are rarely drawn.
