Floorplan-only run of the first outline
=======================================

The first synthesis of the full RTL gave 82,190 cells and 37,196 um2 with the 24 macros.
The L of the plan (hub strip 58 um, 58,800 um2) would have held that at 63.3%, so the hub
strip was raised to 63 um. The L is now 240 x 345 um with a 120 x 190 um notch, 60,000 um2,
and the synthesized area fills 62.0% of it.

The floorplan stage placed all 24 macros by script in the tile packing (two 256x128 macros
per tile facing each other across a 24.2 um channel, the first one mirrored, and the 256x32
at the far end of the channel). The floorplan-only run then placed the logic roughly, legalized
it and routed the 4,689 nets that touch a macro on M2 to M7.

============================  ==================================
Item                          Result
============================  ==================================
Die                           polygon, 6 corners, rows only in the L
Macros                        16 x 256x128 and 8 x 256x32, R0 and MY only
check_placement               clean
Global route, macro nets      4,689 nets, no overflow
Power grid                    VDD and VSS each in one piece
============================  ==================================

The die is a true polygon, so the notch has no rows and needs no blockage. Row pieces beside
each 256x32 (7.6 um wide) are dropped when the rows are cut, because they are too narrow for
a tap cell. That costs about 5,100 um2 of row area, which the L can spare at 62%.

The grid builder warns that channels on M6 remain over the whole core, yet every shape of
both nets is connected. Not checked in this run: detailed routing, DRC of the grid's via
stacks from M6 to M9, static drop, and the placement of the logic for timing (see the
placement records).
