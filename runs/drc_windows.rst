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
windows of the notch hold no cell, wire or via, so 380 of the 636 windows of the L (60%)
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

Every window through the flow's deck
------------------------------------

Since the sign-off draws could not reach three quarters of the die, the
project runs the same kind of check itself on every window:
``make drc-tiles`` (``scripts/drc_tiles.py``) cuts the final GDS into 216
tiles of 2 x 2 windows on the sign-off's window grid (24 columns of 10 um,
36 rows of 9.83 um), clips each with a halo of 1.5 um, flattens it, and runs
the ASAP7 platform's KLayout deck of the flow, unchanged, on each tile in its
own process, 14 at a time. A marker counts in the tile whose core holds the
centre of its box; a marker within 0.5 um of a clip edge inside the die would
be left undecided and fail the check. A rule counts as stock only when the
sign-off drc check reported markers in it while passing on this layout, that
is in one of the eight runs above (``runs/drc_signoff_rules.txt``, written by
``scripts/drc_windows.py``, 16 rules); a marker in any other rule fails the
check, and so does a tile whose deck run leaves no report. The check fails
on its bad input, two M3 wires 10 nm apart and one 10 nm wide
(``make bad-input-drc-tiles``, part of ``make check-own-bad-inputs``): it
reports M3.S.1 and M3.W.1 as rules that the sign-off runs did not report.

The run ``drc_tiles`` (``make drc-tiles`` with the scripts of commit
b0ea9f5) read the final GDS of the build that the runs above judged. It differs from release 1.0's GDS only in the date fields of its
records (compared record by record). It took 46 minutes on 14 jobs
(576 minutes of deck time, the longest tile 10.2 minutes). Its summary is
``runs/drc_tiles.txt``:

- all 864 windows went through the deck. The script counts none of them as
  empty because the boundary shape (layer 235) spans the whole die; in the
  notch's windows it is the only shape (looked at in one window, column 20,
  row 30);
- 754,616 markers, all in the 16 rules that the sign-off runs reported and
  judged stock; none in any other rule, and none left undecided at a clip
  edge. The rules are the via-to-metal width rules of V2 and V4 to V7 (92% of
  the markers),
  M1.S.2, LIG.S.4-5 and LIG.LISD.S.7 inside the standard cells, the M4 and
  M5 spacing rules S.3 to S.5, GATE.S.1, V0.S.1, V1.S.4 and LIG.SDT.S.8.

``scripts/drc_tiles_compare.py`` counts, for each window that the eight
sign-off runs drew, the markers lying wholly inside it 1 um in from its
edges, in the tile run and in the sign-off run (``runs/drc_tiles_compare.txt``).
Over the 1,346 windows the tile run has 1,806,678 markers and the sign-off
runs 1,769,789, in the same 16 rules, rule by rule within 4.3% except the
small rules LIG.SDT.S.8 (20 and 12) and V1.S.4 (44 and 35). The tile run
finds slightly more, likely because the extent of a sign-off window is taken
from its widest layer, which can be larger than the area the sign-off
reports. This compares figures only; the verdict is the tile run's own.

A first tile run kept the cells' hierarchy and found only 42,766 markers: a
hierarchical report names a marker inside a cell once, at one example
placement of that cell, so markers in repeated cells were undercounted and
placed at one instance only. The tiles are flat since, and the script stops
on a marker that lies in any cell but the tile's own.

What the tile run is not: it is the project's check and not the sign-off
drc check. It judges only which rules have markers, by the sign-off's own
verdicts on this layout; it does not judge the markers of those stock rules
(neither does the sign-off), and a rule that stock blocks break but that the
eight sign-off runs never met would fail it without cause. The sign-off drc
check itself covered the 380 windows above.
