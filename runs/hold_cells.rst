Hold cells at their cause
=========================

Release 1.0 placed 10,923 hold cells, 863 um2 of buffers, against 75,914
synthesized cells. They were broken down by what asked for them, and the three
largest causes were fixed in the flow. The same RTL, outline, floorplan and
limits now take 512 hold cells, with hold met at both corners in both modes.

What was run
------------

``flow/hold_report.tcl`` writes, around every hold repair of the clock tree,
route and ECO stages, the endpoints below the repair margin in each scene and
the hold cells in the design. ``make hold-breakdown``
(``scripts/hold_breakdown.py``) follows every hold cell of the final DEF to
the endpoints it serves and the driver it starts from, and counts it by the
stage that added it, the scene that asked, the path class and its place.

- ``hold_breakdown-1.0``: the flow of release 1.0 (commit 7485252) with only
  the report calls added, run with 8 threads. Its ECO DEF is byte for byte
  release 1.0's, so the breakdown is that of the released layout.
- ``hold_breakdown-1.1``: the flow of commit c0d9e7d, whose final DEF is the
  one the whole run ``full-6`` signed off.

Release 1.0
-----------

=====  ===============  ==========  =======================  ===  ======
Stage  Scan shift link  Port input  Register to register in  Hub  Total
                                    a tile
=====  ===============  ==========  =======================  ===  ======
cts    3,084            465         32                       107  3,688
route  3,581            82          63                       237  3,963
eco    3,150            2           16                       104  3,272
total  9,815            549         111                      448  10,923
=====  ===============  ==========  =======================  ===  ======

Every cell that some scene asked for was asked for at FF (4,324 cells, func
and shift tie on shift links because the scan input's hold check is timed in
both modes) or at SS on the port inputs (170). No cell serves an SRAM output.
Three causes stand out:

- Padding: 6,399 cells serve endpoints that already met the 10 ps margin when
  the repair ran. The layout tool's hold repair keeps extra slack in hand at
  ends that meet the margin narrowly. In the ECO stage 40 endpoints were
  below the margin and 3,272 cells went in.
- The flat margin: 3,063 cells serve endpoints that met hold with 0 to 10 ps
  to spare. On the same layout the placement and global-route estimates of
  hold at FF were within 3.3 ps of sign-off's for 97% of the 300 worst
  endpoints (``runs/timing_correlation.rst``), so 10 ps on top of the 8 ps
  uncertainty was far more than the estimates needed.
- Skew on shift links: 76% of the 21,048 shift links joined flops of two
  clock leaves, since the chains were stitched by location before the tree
  existed. Links across leaves carried 9,792 hold cells, links within one
  leaf 23. The clock difference that a link had to cover was 18.6 ps at the
  median across leaves and 8.6 ps within one.

What changed
------------

- The hold repair pads no end that meets its margin (``tools/pnr.mk`` gives
  the layout tool's option for it to the stages).
- The margin is 3 ps, from the measured error of the estimates, and the
  routed stages time on an extraction that equals sign-off's.
- After the tree each chain keeps its flops and is put in clock leaf order,
  the leaves from the latest arrival to the earliest, so that a link between
  two leaves launches no earlier than it captures on the tree's estimates.
  Links between leaves fell from 16,095 to 1,537.

The trials on the way, each a full flow with 8 threads (``runs/runs.csv``):

==========  =====================================================  ==========
Run         Change                                                 Hold cells
==========  =====================================================  ==========
hold-1      margin 3 ps, chains by leaf in the order first met,    4,649
            setup margins 10, 20 and 18 ps
hold-2      leaves from the latest clock arrival to the earliest   4,428
hold-3      extraction as sign-off's, no padding                   1,628
hold-4      setup margins 0, 10 and 18 ps (the flow of c0d9e7d)    512
==========  =====================================================  ==========

In ``hold-3`` 1,045 of the cells served registers inside the tiles, most of
them bank 0's, and went in on the global routes. With the lower setup
margins of ``hold-4`` none of them were needed; why the higher margins made
those paths short was not traced.

Release 1.1 layout
------------------

=====  ===============  ==========  =======================  ===  =====
Stage  Scan shift link  Port input  Register to register in  Hub  Total
                                    a tile
=====  ===============  ==========  =======================  ===  =====
cts    23               431         0                        23   477
route  15               1           10                       9    35
eco    0                0           0                        0    0
total  38               432         10                       32   512
=====  ===============  ==========  =======================  ===  =====

The cells take 42.5 um2 (326 BUFx2 and 170 BUFx4 of RVT, 16 BUFx3 of SLVT). 44 of
them serve endpoints that no scene listed below the margin; 31 of all the
cells went in during the setup repairs' own hold passes, before the lists
were written.

The port inputs are now the largest class, 432 cells, all in the hub strip,
on the host port's skid and main registers and their like. The constraints
give every input a minimum delay of 0 from the mean clock arrival, these
registers are clocked later than that mean, and their input paths missed hold
by up to 45 ps before the repair, uncertainty included. The cells also
delay the same inputs' setup paths (``runs/timing_correlation.rst``). A
minimum input delay that chip integration confirms would remove them; the
input constraints are part of the interface and were not changed.
