DRC sign-off on the released layouts
====================================

The drc check of the sign-off command runs the kit's deck on a sample of
the die's windows of about 10 x 10 um, drawn from its seed. A window that no
seed drew was not checked.

Release 1.3
-----------

On the layout of release 1.3 (final DEF sha256 b14ac6a8..., the runs
``full-10``, ``release-1.3`` and ``release-1.3-bars``) the whole runs used the
default draw, and the check alone ran with seeds 2 and 3 on the development
build of the same layout, one after the other, each with 4 cores, beside the
release build::

    signoff run signoff/roseburg_swc.toml --only drc --seed N -j 4 --out build/signoff/drc-1.3-seedN

Each seed took 26 minutes by the check's own clock. Every run passed with the
note "the deck ran on 173 of the die's 864 windows; --seed draws others".

=================  =======  ===============================  =============  ===========
Run                Verdict  Markers outside the stock rules  Stock markers  Stock rules
=================  =======  ===============================  =============  ===========
full-10            pass     0                                239,690        14
drc-1.3-seed2      pass     0                                233,474        14
drc-1.3-seed3      pass     0                                245,405        14
=================  =======  ===============================  =============  ===========

The stock markers of release 1.3 lie in 14 rules, where the draws of
releases 1.1 and 1.2 found 15 to 17; which rules no longer appear was not
traced. Seeds 4 to 8 were not run on this layout.

Release 1.2
-----------

On the ECO'd layout of release 1.2 (final DEF sha256 2f66454b..., the runs
``full-8``, ``release-1.2`` and ``release-1.2-bars``) the whole runs used the
default draw, and the check alone ran with seeds 2 to 4 on the development
build of the same layout, three at a time, each with 4 cores::

    signoff run signoff/roseburg_swc_eco.toml --only drc --seed N -j 4 --out build/signoff/drc12-seedN

Each seed took 23 minutes by the check's own clock. Every run passed with the
note "the deck ran on 173 of the die's 864 windows; --seed draws others".

=================  =======  ===============================  =============  ===========  ============
Run                Verdict  Markers outside the stock rules  Stock markers  Stock rules  Same seed,
                                                                                         release 1.1
=================  =======  ===============================  =============  ===========  ============
full-8             pass     0                                236,136        17           236,082
release-1.2        pass     0                                236,136        17           236,082
release-1.2-bars   pass     0                                236,136        17           236,082
drc12-seed2        pass     0                                234,219        17           234,166
drc12-seed3        pass     0                                241,600        17           241,516
drc12-seed4        pass     0                                238,477        15           238,429
=================  =======  ===============================  =============  ===========  ============

Each draw finds 48 to 84 stock markers more than the same draw on release
1.1's layout; where they lie was not traced, and none lies outside the stock
rules. Which of the die's windows hold the ECO's wires, and how many of them
the four draws covered, was not worked out.

Release 1.1
-----------

On the final layout of release 1.1 (final DEF sha256 685709cc..., the runs
``full-6``, ``release-1.1`` and ``release-1.1-bars``) the whole runs used the
default draw, and the check alone ran with seeds 2 to 8 on another build of
the same layout, each with its own output folder and 4 cores::

    signoff run signoff/roseburg_swc.toml --only drc --seed N -j 4 --out build/signoff/drc-seedN

Each seed took 33 to 36 minutes by the check's own clock, two or three at a
time, beside the release. Every run passed (the seed runs print SIGNOFF
PARTIAL, as ``--only`` leaves the other checks out), and each printed the
note "the deck ran on 173 of the die's 864 windows; --seed draws others".

=================  =======  ===============================  =============  ===========
Run                Verdict  Markers outside the stock rules  Stock markers  Stock rules
=================  =======  ===============================  =============  ===========
full-6             pass     0                                236,082        17
release-1.1        pass     0                                236,082        17
release-1.1-bars   pass     0                                236,082        17
drc-seed2          pass     0                                234,166        17
drc-seed3          pass     0                                241,516        17
drc-seed4          pass     0                                238,429        15
drc-seed5          pass     0                                240,220        15
drc-seed6          pass     0                                241,148        17
drc-seed7          pass     0                                241,572        17
drc-seed8          pass     0                                228,497        16
=================  =======  ===============================  =============  ===========

The stock markers lie in rules that stock blocks break too, which the check
counts but does not judge. Over these runs they fall in 17 rules, one more
than on release 1.0's layout: ``GATE.ACTIVE.S.4``, with one marker in
``full-6`` at (93.76, 164.05) um. The
count per run is read from each run's note and marker list.

Release 1.0
-----------

On the final layout of release 1.0 (the same final DEF as the runs
``full-4`` and ``release-1.0``) the default draw ran in the whole runs and the check
alone ran with seeds 2 to 8, each with its own output folder and 6 cores::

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
