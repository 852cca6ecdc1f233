SRAM clock branch, aimed per bank and trimmed after routing
===========================================================

The own clock check holds each bank's SRAM clock pins 50 to 100 ps ahead of
the mean arrival at that bank's registers. The tree stage aimed every branch
at the mean of all registers, and with the M7 straps of the new grid a run at
8 threads ended with bank 3's SRAMs 105 to 107 ps ahead. The tile means differ
by up to 40 ps after routing, so one die-wide mean can't place every bank.

Three changes, each tried on the placement of the same flow:

1. The tree stage aims each branch at its own bank's mean register arrival.
   At the tree this put every branch within 6 ps of its aim, but bank 3 had
   no tree net within 150 um early enough and took a leaf net, which left it
   at 34 ps after routing.
2. Taps are sought within 230 um, and a net later than 40 ps before the aim is
   not tried. A long branch wire is routed on M6 and M7, so the branches are
   timed with M7's resistance. The banks then fed from the tree's second level
   still came out 25 to 35 ps further ahead after routing than at the tree,
   because hold repair and routing move the registers more than the branch.
3. The ECO stage measures each lead on the routed wires and gives a branch
   outside 58 to 92 ps the buffer size that brings it back. A smaller buffer
   can take 30 to 50 ps off a lead, and a larger one add only 3 ps, so the
   tree stage aims at 90 ps.

A lead cut to the window's middle cost setup: the lookup paths start at the
SRAM clock pins, and cutting banks 4, 6 and 7 to about 70 ps took setup at SS
from +2.2 ps to -9.6 ps. The trim now cuts a long lead only to 88 ps.

Final database of commit c682087 (8 threads), ECO report and own check::

    bank 4 lead 125.6 ps with BUFx12f_ASAP7_75t_L, BUFx6f_ASAP7_75t_L expected to give 95.1 ps
    bank 6 lead 115.1 ps with BUFx12f_ASAP7_75t_L, BUFx8_ASAP7_75t_L expected to give 86.3 ps
    bank 7 lead 120.1 ps with BUFx12f_ASAP7_75t_L, BUFx6f_ASAP7_75t_L expected to give 89.1 ps
    clock_arrival: bank 0, registers 1874 at mean 362.5 ps, SRAM pins 3 ahead by 59.0 to 61.2 ps
    clock_arrival: bank 4, registers 1874 at mean 392.4 ps, SRAM pins 3 ahead by 92.9 to 95.2 ps
    clock_arrival: passed

===========================  ===============  =============  ==========  ==========
Run                          Lead after       Setup at SS    Hold at FF  Router
                             routing                                     markers
===========================  ===============  =============  ==========  ==========
die-wide aim 90 (trial)      66 to 107 ps     +9.2 ps        +3.9 ps     0
per bank, 150 um, aim 82     34 to 94 ps      +5.8 ps        +7.1 ps     0
per bank, 230 um, aim 75     48.6 to 101.9    +9.2 ps        +5.6 ps     0
same, trimmed to 75          52.5 to 88.7     +9.2 ps        +12.6 ps    0
c682087, aim 90, trim to 88  59.0 to 95.2     +11.5 ps       +11.2 ps    0
===========================  ===============  =============  ==========  ==========

The first four rows are trials of the flow with the new grid before it was
committed. The lead of a bank fed from the second level still depends on
routing, and the trim is what holds it in the window.
