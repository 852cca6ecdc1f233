DRC beyond the default windows
==============================

On a die of this size the drc check runs the kit's deck on 173 windows of
about 10 x 10 um and draws them from its seed. The whole run full-4 used the
default draw. On the same final layout (flow of commit 5d6794e) we ran the
check alone five more times with other seeds, each with its own output folder
and 6 cores::

    signoff run signoff/roseburg_swc.toml --only drc --seed N -j 6 --out build/signoff/drc-seedN

for N = 2 to 6. Each took 43 to 49 minutes beside other work. Seeds 7 and 8
followed later on the same layout, two at a time, in 44 and 47 minutes; the
final DEF of release 1.0 is byte-identical to the one they read.
``scripts/drc_windows.py`` finds the place of every window from its clipped
GDS and writes the table and map of ``runs/drc_windows.txt``.

Results
-------

Every run passed: no marker lies outside the rules that stock blocks break.

==========  ======  =========  ======  ======================  ==============
Run         Drawn   Distinct   New     Markers outside stock   Stock markers
==========  ======  =========  ======  ======================  ==============
full-4      173     172        172     0                       237,320
drc-seed2   173     166        81      0                       234,473
drc-seed3   173     173        48      0                       246,984
drc-seed4   173     171        24      0                       240,125
drc-seed5   173     170        13      0                       242,344
drc-seed6   173     173        17      0                       242,412
drc-seed7   173     171        12      0                       242,607
drc-seed8   173     166        13      0                       230,747
==========  ======  =========  ======  ======================  ==============

Together the eight draws covered 380 of the die's 864 windows (44%). The 228
windows of the notch hold nothing, so 380 of the 636 windows of the L (60%)
were checked, and 328 of the 376 windows that hold standard cells (87%).

The draws are far from uniform. Each new seed found fewer new windows, and
after eight draws they still come back to the windows with standard cells.
Seeds 4 to 8 added 24, 13, 17, 12 and 13 new windows.
Windows that lie mostly over a macro hold only the macro's abstract, its pins
and the power grid, and are rarely drawn. So three quarters of the die's
windows were not reached, and more seeds would add little. By region:

=========================  =======  ======
Region                     Covered  Of
=========================  =======  ======
hub strip                  147      168
notch inner edges          15       31
SRAM edges, bank 0         25       50
SRAM edges, bank 1         22       50
SRAM edges, bank 2         17       50
SRAM edges, bank 3         17       50
SRAM edges, bank 4         17       46
SRAM edges, bank 5         16       46
SRAM edges, bank 6         19       46
SRAM edges, bank 7         17       46
=========================  =======  ======

A window counts as an SRAM edge when a macro's outline crosses it, and most
of these lie along the long sides of the tag macros. Every tile has windows
on its macro edges among those checked, and so do the hub strip and both
inner edges of the notch. The windows that were not checked are listed in
``runs/drc_windows.txt`` by column and row (10 um columns from the west edge,
rows of 9.83 um from the south edge). The markers of the stock rules were not
judged, as in every sign-off run.
