First placements at full size
=============================

The first placement of the full design (82,828 synthesized cells) ended at -103.9 ps WNS and
-11,010 ps TNS at the slow corner with ideal clocks. Two groups of paths failed.

The reset gating of the ready and valid outputs ran from rst_n on the west edge to the
back-end and flush pins on the south edge::

    360.0  360.0 v input external delay
     34.7  410.3 v input14404/Y (BUFx6f_ASAP7_75t_L)
     ...
     23.3  526.5 v output14421/Y (BUFx6f_ASAP7_75t_L)
           526.9   data arrival time       423.0   data required time
           -103.9  slack (VIOLATED)

The lookup path from the SRAM output through tag compare, victim selection and merge to the
bank's response, forwarding and write-back registers failed at 473 endpoints, 359 of them in
bank 4, worst -81.7 ps (SRAM clock to output 239.8 ps, then 16 cells to 930.4 ps against
848.7 ps).

Three changes followed. Repair now runs twice: the first round may use LVT and RVT only, and
a second round may also take SLVT for what is left, so SLVT lands only on late paths. Synthesis
maps every flop to LVT, which has the shorter clock to output. rst_n and the back-end and flush
ready and valid pins were placed together at the southwest corner.

=====================  ===========  ===========  ===========
Figure                 First run    After        RTL update
=====================  ===========  ===========  ===========
Synthesized cells      82,828       82,623       83,439
WNS (ps)               -103.9       -7.1         -6.8
TNS (ps)               -11,010      -27.0        -24.8
Failing endpoints      473          4            4
Cells after placement  92,193       90,283       91,041
Area with macros, um2  40,119       39,917       39,911
Utilization over L     66.9%        66.5%        66.5%
SLVT share             0            13.4%        9.9%
=====================  ===========  ===========  ===========

The four endpoints left are rst_n to be_req_ready, be_rsp_valid, flush_valid and
release_valid, -6.5 to -7.1 ps, now through the shortest possible path (input buffer, AND2,
output buffer, all SLVT). The port budgets of 360 ps and 450 ps leave 63 ps for those three
cells, so layout cannot close them. No form of the gating in the RTL is shorter, so the
specification has to allow for it, for example by bounding rst_n to these outputs as the
asynchronous path it is. The lookup path meets by 12.2 ps with SLVT. Writing the write-back
entries and the forwarding register from the image as read plus the decided update, and
applying the merge when an entry is forwarded or written back, would take the merge fan-out
off that path.

The placed and stitched netlist of the last run was proved equal to the RTL with scan_en and
test_mode held at 0, and the floorplan and scan check passed (15 chains of 1,382 or 1,383
flops on clk, one of 61 on reg_clk).

Not yet judged: hold (ideal clocks show -14.3 ps, repaired after the clock tree), the fast
corner, the shift mode, detailed routing and DRC. The trial global route found no overflow.
