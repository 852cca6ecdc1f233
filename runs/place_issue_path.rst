Quota decision at issue and the reset gating
============================================

A new revision of the RTL (79,874 synthesized cells) brought a path from the stream table's
event register through the quota sums to the ``may_alloc`` bit of every bank's request in the
crossbar. Synthesis had built the sums from the kit's full adder cell, and three of them in a
row took 150 ps::

     66.3  227.7 v _098643_/SN (FAx1_ASAP7_75t_L)
     33.4  309.0 v _099405_/CON (FAx1_ASAP7_75t_L)
     47.4  356.4 ^ _099546_/CON (FAx1_ASAP7_75t_L)
     ...
     870.4   data arrival time    827.0   data required time    -43.5   slack (VIOLATED)

The full adder cell is now barred in synthesis, which builds those sums from gates. That took
the path from -43.5 ps to -21.2 ps.

In the same runs repair set the four reset-gated outputs aside, since they cannot meet, and
left them on LVT cells with a buffer between, so they fell from about -7 ps to -49 ps. The
placement stage now moves the cells of the paths from rst_n to the outputs to SLVT after repair.
A trial of the repair option that keeps closing the reachable ends instead (no change to the
reset paths) gave a worse TNS and was dropped.

=================================  ==========  ===========  ==========  ===========
Figure                             Baseline    Close        No full     Reset path
                                               reachable    adders      to SLVT
=================================  ==========  ===========  ==========  ===========
WNS (ps)                           -42.6       -43.5        -48.9       -39.7
TNS (ps)                           -314.3      -474.6       -293.3      -264.1
Worst quota path (ps)              -16.5       -43.5        -21.4       -21.2
Worst reset-gated output (ps)      -42.6       -39.5        -48.9       -39.7
Failing endpoints                  15          12           12          12
Cells after placement              88,189      88,190       88,364      88,364
SLVT share                         9.1%        9.4%         7.6%        7.7%
=================================  ==========  ===========  ==========  ===========

The baseline and the close-reachable column are the 79,874-cell synthesis, the last two the
80,105-cell one without full adders. The twelve failing endpoints left are the four reset-gated
outputs and the ``may_alloc`` bit of the eight banks. Both need a change of the RTL or the
specification. The quota decision can be taken from a per-stream flag registered a cycle early
("below quota by two" and "below quota by one"), corrected at issue by the one write of the
stream issued in the cycle before, so that issue only selects a bit by stream ID. For the reset
gating see the first placement record. Hold, the fast corner, shift mode and routing were not
judged in these runs.
