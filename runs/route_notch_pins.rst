First detailed routes: pins at the notch
========================================

The first full route reached detailed routing without overflow and with timing met on the
global routes, and the router closed everything but 39 markers, all at pins that the pin
script places at fixed locations::

    [WARNING DRT-9910] 39 violations are left after 21 rounds; this layout does not close.

    violation type: Short
        srcs: net:release_slot[15] obstruction:
        bbox = (122.0160, 154.9990) - (122.0400, 155.0010) on Layer M5
    violation type: Lef58SpacingEndOfLine
        srcs: net:release_valid obstruction:
    violation type: RightWayOnGridOnly
        srcs: net:rst_n
        bbox = (0.0000, 3.0000) - (0.1920, 3.0240) on Layer M4

The router keeps the notch of the L as one wide obstruction on every layer. The release pins
ended exactly on the notch's edges, so each one touched it (a short) and broke the
end-of-line rule against it. ``rst_n``, ``release_valid`` and ``release_ready`` also had
their M4 centre lines 12 nm off the track grid, which M4's on-grid rule forbids.

The M4 pins now sit on tracks, and the notch pins first ended one track (48 nm) inside the
edge. That left 18 spacing markers, since M4 and M5 want 72 nm between narrow metal and
wide metal, which the obstruction counts as. Two tracks (96 nm) cleared them. The same run
also stopped at fill, because the ASAP7 rows need fillers of each cell's threshold flavor;
the fill list now holds the L, R and SL fillers.

=====================================  ===========  ===========  ===========
Run                                    First        One track    Two tracks
=====================================  ===========  ===========  ===========
Router markers                         39           18           0
Global route overflow                  0            0            0
Setup, slow corner, extracted (ps)     not reached  +37.0        +34.3
Hold, fast corner, extracted (ps)      not reached  +8.5         +7.5
Detailed route, wall time              52 s         not kept     52 s
=====================================  ===========  ===========  ===========

The last column is a new synthesis of a later RTL revision (78,461 cells). The release pins
now stand 96 nm inside the die's edge, so a neighbour that abuts the notch must run a short
wire to them. signoff's routing check, which reruns the router's checker, was not run on
this layout.
