Spare cells for metal-only changes
==================================

A later fix that changes only the metal needs gates already in the layout. The
flow now places 936 spare cells, about 1% of the placed cells, in 36 clusters
before global placement (``flow/spares.tcl``, settings under "Spare cells" in
``flow/settings.tcl``). The stage finds the regions from the macros: the hub
strip under the lowest tile gets a grid of 6 by 2 clusters, and every bank tile
gets two in its logic channel below the state macro and one in the band of
rows above its tag macros. A cluster fills rows outward from its centre over a
width of 6 um, on free sites between the taps, and its cells are fixed.

Each cluster holds the master that the synthesized netlist uses most for each
kind, read from the database:

=========  =================================  =====
Kind       Master                             Count
=========  =================================  =====
inverter   ``INVx1_ASAP7_75t_R``              4
buffer     ``BUFx2_ASAP7_75t_R``              3
NAND2      ``NAND2x1_ASAP7_75t_L``            3
NOR2       ``NOR2x1_ASAP7_75t_R``             3
AOI21      ``AOI21x1_ASAP7_75t_R``            2
OAI21      ``OAI21x1_ASAP7_75t_R``            2
AO22       ``AO22x1_ASAP7_75t_L``             2
scan flop  ``SDFHx1_ASAP7_75t_L``             3
tie low    ``TIELOx1_ASAP7_75t_L``            4
=========  =================================  =====

The library has no two-input multiplexer, so an AO22 with one of the spare
inverters serves as one. Every input is tied low through the cluster's tie
cells, at most 12 loads each, and the outputs are left open. The combinational
spares, the tie cells and their nets are marked do-not-touch, so repair never
resizes or removes them. The spare flops are left free, because the tree
builder stops on a do-not-touch sink. They keep their clock and scan enable and
join the chains when these are stitched by location, so a flop used in a later
change is already clocked and testable. Instance names start with ``spare``
(``spare_hub_2_1_14``, ``spare_bank5_band_tie_0``).

The floorplan check now counts the spares in the hub strip and in each tile,
holds every input to a tie cell, and measures the reach from every 5 um square
of cells to the nearest spare cell.

Results
-------

Flow of commit 5d6794e, 8 threads, against the flow of commit c682087:

==========================================  ============  ============
Figure                                      c682087       5d6794e
==========================================  ============  ============
spare cells                                 0             936
placed cells (placement)                    85,732        86,549
utilization over the L at placement         63.9%         64.2%
worst setup at placement, SS, ideal clocks  +17.7 ps      +11.2 ps
worst setup at the final stage, SS          +11.5 ps      +9.9 ps
worst hold at the final stage, FF           +11.2 ps      +12.6 ps
worst setup by sign-off, SS                 +16.3 ps      +2.4 ps
worst hold by sign-off, FF                  +10.9 ps      +12.0 ps
SLVT share of the final cells               9.6%          4.9%
scan chains on clk                          1,391-1,392   1,399-1,400
SRAM clock leads after the trim             59.0-95.2 ps  66.9-98.3 ps
farthest cell from a spare                  none          27.0 um
==========================================  ============  ============

Lines from ``make check-floorplan`` on the placed design::

    check_floorplan: ok 15 chains on clk of 1399 or 1400 flops
    check_floorplan: ok 1 chains on reg_clk of 61 flops
    check_floorplan: ok 936 spare cells, 1.09% of 85589 cells, in the hub strip and every tile, inputs tied low
    check_floorplan: ok every cell within 27.0 um of a spare cell

The share against the final cells, with the clock tree and the repair
buffers in, is 0.95%. The scan shift simulation passes through all 16 chains
of the routed netlist, the spare flops among them, and equivalence with the
RTL still holds with ``scan_en`` low (the spare flops feed only scan inputs).

By sign-off's extraction, setup lost 13.9 ps against the layout without
spares (runs full-3 and full-4), where the flow's own timer shows 1.6 ps. It
is still met. Neither loss has been traced to a cause. The sign-off figures of this layout are in
``runs/signoff_full-4.rst``.
