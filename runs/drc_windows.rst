DRC beyond the default windows
==============================

On a die of this size the drc check runs the kit's deck on 173 windows of
about 10 x 10 um and draws them from its seed. The whole run full-4 used the
default draw. On the same final layout (flow of commit 5d6794e) we ran the
check alone five more times with other seeds, each with its own output folder
and 6 cores::

    signoff run signoff/roseburg_swc.toml --only drc --seed N -j 6 --out build/signoff/drc-seedN

for N = 2 to 6. Each took 43 to 49 minutes beside other work.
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
==========  ======  =========  ======  ======================  ==============

Together the six draws covered 355 of the die's 864 windows (41%). The 228
windows of the notch hold nothing, so 355 of the 636 windows of the L (56%)
were checked, and 317 of the 376 windows that hold standard cells (84%).

The draws are far from uniform. Each new seed found fewer new windows, and
after six draws they still come back to the windows with standard cells.
Windows that lie mostly over a macro hold only the macro's abstract, its pins
and the power grid, and are rarely drawn. So three quarters of the die's
windows were not reached, and more seeds would add little. By region:

=========================  =======  ======
Region                     Covered  Of
=========================  =======  ======
hub strip                  146      168
notch inner edges          14       31
SRAM edges, bank 0         25       50
SRAM edges, bank 1         21       50
SRAM edges, bank 2         14       50
SRAM edges, bank 3         13       50
SRAM edges, bank 4         14       46
SRAM edges, bank 5         12       46
SRAM edges, bank 6         14       46
SRAM edges, bank 7         13       46
=========================  =======  ======

A window counts as an SRAM edge when a macro's outline crosses it, and most
of these lie along the long sides of the tag macros. Every tile has windows
on its macro edges among those checked, and so do the hub strip and both
inner edges of the notch. The windows that were not checked are listed in
``runs/drc_windows.txt`` by column and row (10 um columns from the west edge,
rows of 9.83 um from the south edge). The markers of the stock rules were not
judged, as in every sign-off run.
