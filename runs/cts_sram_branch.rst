Clock tree and the SRAM branch
==============================

The tree builder takes every register of ``clk`` (20,881 sinks behind 168 clock gates) and
would hang the 24 SRAMs on a macro tree of their own. The flow takes the SRAM clock pins
off the net before the tree is built, builds it of BUFx12f with clock wires estimated on M5,
and then gives each tile one buffer that drives its three SRAM clock pins from a tree net
chosen by its arrival. The builder reports its own tree as::

    [INFO CTS-0099]  Sinks 20881
    [INFO CTS-0100]  Leaf buffers 848
    [INFO CTS-0901]  Latency 324.3 - 345.7 ps, skew 21.4 ps, largest slew at a register 46.8 ps, wire 54936 um

With the 5% derates on both sides the timer sees the registers of ``clk`` 75 ps apart.

The SRAMs should see the edge 50 to 100 ps before the mean arrival at the registers. The
first script took the tree net within 60 um of a tile whose arrival came closest to the aim
with an allowance of 30 ps for the new buffer. The buffer, its input wire and the three pin
wires took 65 to 110 ps instead, and near the east end of the south arm and at the top of
the west arm no early net lay within 60 um, so the SRAMs of those tiles came up to 47 ps
after the registers. Timing four nets a tile within 150 um helped only partly. The script
now looks within 150 um, ranks the nets by an allowance of 65 ps + 0.25 ps/um, and times
the eight best with the buffer beside the SRAMs and with the buffer at the feeding tree
buffer, keeping the best of the sixteen. It aims 90 ps ahead, since most tiles land later
than the aim.

=======================================  ===========  ===========  ===========
Script                                   60 um, one   150 um,      150 um,
                                         net, untimed eight nets   two spots
=======================================  ===========  ===========  ===========
Aim, ahead of the registers              75 ps        90 ps        90 ps
SRAM clock lead, worst tile              -47 ps       16 ps        69 ps
SRAM clock lead, best tile               56 ps        94 ps        94 ps
Tiles within 50 to 100 ps                1 of 8       6 of 8       8 of 8
=======================================  ===========  ===========  ===========

Leads are at the slow corner on placement estimates, from ``cts_sram_clock.txt``. The three
columns are runs of the script as it grew (two runs between them are left out), the last
two on later RTL revisions. In the last run the
repairs after the tree reached +18.2 ps setup at the slow corner and +10.0 ps hold at the
fast corner in both modes, with 4,634 hold buffers.

Not checked here: the SRAM leads on the extracted routed layout (only placement estimates
were read), and the clock slew at typical, which the builder's 46.8 ps at the slow corner
bounds from above.
