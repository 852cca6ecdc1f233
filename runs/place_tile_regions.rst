Response registers held in their tiles (failed)
===============================================

In the placement of the 79,874-cell RTL the farthest bank (bank 6, top of the west arm) missed
its lookup by 30.2 ps. The path ends at the bank's response register, which the placer had
pulled towards the hub, and the last four cells drove 8 to 9 fF of wire::

     8.7   82.1   60.3  675.8 v _132515_/Y (AO21x1_ASAP7_75t_L)
     8.4   47.8   59.5  735.3 v _132516_/Y (OR2x2_ASAP7_75t_L)
     ...
     9.3   56.4   38.7  863.9 ^ _139656_/Y (AO21x2_ASAP7_75t_SL)
                                -30.2   slack (VIOLATED)

The plan keeps each bank's registers in its tile and spends the return cycle on the wire to the
hub, so the trial put the 1,272 response registers (``g_bank[n].u_bank.rsp``) into an inclusive
region over their tile before global placement.

The placer took each region out of the area of everything else, as a fence, and packed the
remaining 13,292 um2 of cells to 87% of what was left. Legalization then moved cells up to
457 um, and the result was useless:

============================  ==============  ==============
Figure                        Before          With regions
============================  ==============  ==============
WNS (ps)                      -42.6           -4,306
TNS (ps)                      -314            -3,721,317
Global route overflow         0               3,668
============================  ==============  ==============

The regions were taken out again. Holding only some registers of a group in place needs
another mechanism (soft blockages or a guide the placer does not treat as a fence), which was
not tried. The lookup of bank 6 met again in the next runs, after the changes in the record
of the issue path.
