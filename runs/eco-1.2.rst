Release 1.2: the write-through ECO
==================================

Release 1.2 adds ``CONTROL`` (write-through mode) and revision 2 to release
1.1's routed layout with spare cells and new metal only. The RTL change is a
patch (``eco/rtl.patch``) on a copy of the frozen RTL, and the layout change is
one scripted stage (``eco/write_through.tcl``) on release 1.1's database.
Every figure below is from the build of commit a517ac9 in the development
folder, with 8 threads, unless a run is named.

Start
-----

``make eco-base`` lets the unchanged flow rebuild release 1.1 from the
committed sources and stops unless the final DEF's sha256 is release 1.1's
(``685709cc...``). The RTL files of the tree differ from commit 7722d07 in
comments only; the rebuilt DEF is byte for byte release 1.1's. The check
fails on a DEF one character away (``make check-eco-bad-inputs``).

Where the change joins
----------------------

``eco/find_joins.py`` finds the nets of release 1.1's routed netlist that the
change reads or breaks into, by function and not by name: every register,
macro and input gets random values, every cell is evaluated from its Liberty
function, and a net whose values equal a wanted function of named registers
(or its complement) is a candidate. Each candidate is then proved: its cone
must reach only the registers that the function reads, and over every
combination of them it must give the function. The first ECO took its core
reset from a candidate that matched on random values alone. Sign-off's
equivalence check failed at ``u_csr.cfg[18]`` on that layout (run ``try-2``),
and with the proof 12 of the 53 candidates of the core reset are rejected.

==================  ===========  ==================================================
Join                Polarity     Net, with proved candidates
==================  ===========  ==================================================
address [9:3] zero  true         ``_027444_`` (2 of 2)
address bits 0, 2   true         ``_026854_``, ``net10674``
address bit 1       inverted     ``_000084_``
write strobe        true         ``_027326_`` (1 of 1)
read-data load      inverted     ``_027410_`` (5 of 5)
write data bit 0    inverted     ``_002082_``
core reset          true         ``net15361`` (41 of 53 proved)
bank 0 to 6         true (1:     each bank's "mask empty" net, one load in the way
                    inverted)    choice
bank 7              true         two nets, each "half the mask empty", into B1 and
                                 B2 of one AO221
==================  ===========  ==================================================

In every bank the mode enters at the term for an empty mask, which comes from
the lookup register alone and arrives long before the SRAM data. ``CONTROL`` is
written through a decode of the held address, and the read data take the new
register and revision 2 at the inputs of bits 0 and 1 of the read-data
register.

Spare cells
-----------

The stage takes, for each gate, the nearest free spare of its kind to the
logic it joins, reconnects its inputs from the ties, and routes only the nets
that it touched. No cell is added, removed, moved or given another master.
The 17 spare flops used take the names of the registers that they hold in
the patched RTL's synthesis (``u_csr.cfg[18]``, and ``write_through_relay_q``
and ``write_through_q`` of each bank), so that equivalence pairs them by name.
The frozen check lists these 17 under its exceptions, once under each name.

Used, by kind and cluster (68 of 792 logic spares; the 144 tie cells stay):

=====================  ===  ===  ====  ===  ====  ====  =====
Cluster                INV  BUF  NAND  NOR  AO22  flop  Total
=====================  ===  ===  ====  ===  ====  ====  =====
``spare_hub_4_0``      3    3    3     3    2     1     15
``spare_hub_4_1``      3    3    2     2    1     3     14
``spare_hub_2_1``      2    2                     2     6
``spare_hub_3_1``      2    2                     2     6
``spare_hub_0_1``      1         1                1     3
``spare_bank0_low``    1         1                1     3
``spare_bank1_low``    1         1                1     3
``spare_bank2_low``    1         1                1     3
``spare_bank1_high``   2    1    1                2     6
``spare_bank7_high``   1                    1     1     3
``spare_bank0_band``   1         1                1     3
``spare_bank2_band``   1    1                     1     3
Total                  19   12   11    5    4     17    68
=====================  ===  ===  ====  ===  ====  ====  =====

Left: 724 logic spares (125 INV, 96 BUF, 97 NAND2, 103 NOR2, 72 AOI21, 72
OAI21, 68 AO22, 91 flops) and the 144 tie cells. 34 of the 36 clusters keep
every kind, with 16 to 22 spares each. The two beside ``u_csr`` keep fewer:
``spare_hub_4_0`` keeps 7 (1 INV, 2 AOI21, 2 OAI21, 2 flops) and
``spare_hub_4_1`` keeps 8 (1 INV, 1 NAND2, 1 NOR2, 2 AOI21, 2 OAI21, 1 AO22).
``build/eco/reports/eco_spares_left.txt`` lists each cluster by kind.

The register's decode, its data input and the read-data gates sit in the two
hub clusters beside ``u_csr``; the bit leaves through four buffers there, one
per pair of banks, to each bank's relay (the free flop nearest the midpoint
between ``u_csr`` and the bank's way choice, with an inverter and a buffer
after it) and on to the bank's copy beside its way choice.

Nets routed again
-----------------

120 nets: 51 new ones, 33 tie nets that lost loads, and 36 existing signal
nets that gained or lost loads (17 scan-chain links from the flops now used,
8 address, strobe, load, data and reset nets, 2 read-data inputs and 9
mask-empty nets). Their wires were destroyed and routed again with the global
router's incremental mode and the detailed router, in 1 minute, with no
router marker. Sign-off's frozen check counts 128 nets routed again in
``full-8``; the 8 beyond the stage's 120 were not traced.

Masks
-----

A per-layer comparison of release 1.1's GDS and the ECO'd one
(``eco/compare_gds.py``, ``make eco-masks``) finds 13 of the 42 layers
changed: M1 to M7 and V1 to V6. M1 changes only by the landing pads of new
V1 vias on cell pins. The base layers (well, fin, gate, gate cut, active,
selects, LIG, LISD, V0), V7, M8, V8, M9 and the threshold-voltage layers are
unchanged, as is every cell placement outside the vias. The comparison reads
M3 alone as changed when one box is added on M3 to a copy of release 1.1's
GDS (``make check-eco-bad-inputs``).

Timing
------

Worst slack through the pins where the change joins release 1.1's logic, in
the flow's timer on each layout's own extraction (``make eco-joined-paths``),
in ps:

==================================  ==========  ==========  ==========  ==========
Pin                                 Setup SS    Setup SS    Hold FF     Hold FF
                                    before      after       before      after
==================================  ==========  ==========  ==========  ==========
bank 0 way choice (``_085796_/A``)  205.1       159.3       143.0       101.9
bank 1 (``_109766_/C``)             143.0       84.6        124.7       92.2
bank 2 (``_086680_/C``)             198.3       150.6       116.0       70.5
bank 3 (``rebuffer14945/A``)        210.4       163.4       153.3       120.8
bank 4 (``rebuffer11409/A``)        198.8       155.3       160.1       127.1
bank 5 (``rebuffer11434/A``)        147.5       107.2       145.7       107.8
bank 6 (``rebuffer11460/A``)        158.7       104.6       155.7       143.8
bank 7 (``_114634_/B1``)            149.9       119.6       144.5       81.4
read data bit 0                     235.3       164.7       56.6        81.3
read data bit 1                     278.3       187.6       46.3        72.6
==================================  ==========  ==========  ==========  ==========

The 17 new flops' inputs have 156.8 to 728.4 ps of setup and 20.8 to 108.6 ps
of hold at FF. The longest leg, from ``u_csr`` to bank 7's relay, leaves
458.3 ps.

A first ECO put an inverter and a NAND2 on read-data bit 1, at the late end
of the read mux, and left 18.8 ps on the path from ``address_q[0]``. One AO22
beside the register, taking the spares nearest to it first, leaves 68.1 ps
on the same path (review row R25).

The same report on sign-off's parasitics of the whole run ``full-8``
(``make eco-joined-signoff SIGNOFF_RUN=build/signoff/full-8``, the flow's
timer reading ``parasitics/SS.spef`` of that run) gives the same figures to
0.1 ps. Sign-off's own timing reports list only each group's worst paths,
none of which runs through the new logic, so the worst paths through it come
from that report. Worst setup, at func SS, first lines::

    Startpoint: u_csr.address_q[0]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_csr.core_rdata_q[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
    ...
       3.6   68.1   76.2  734.6 ^ _084623_/Y (AO332x1_ASAP7_75t_R)
       3.0   44.0   60.2  794.8 ^ spare_hub_4_0_17/Y (AO22x1_ASAP7_75t_L)
             44.1    1.2  796.0 ^ u_csr.core_rdata_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    ...
                           68.1   slack (MET)

and in the ``clk`` group, through bank 1's way choice, 84.6 ps. Worst hold,
at func FF: from ``g_bank[1].u_bank.write_through_relay_q`` to
``g_bank[1].u_bank.write_through_q``, through the relay's inverter and
buffer, +20.8 ps.

Sign-off
--------

The whole run ``full-8`` printed SIGNOFF PASS with 29 checks passed, the
frozen check among them (base layers, placement, pins, pin order, outline,
ports and clock tree unchanged; the 17 renamed flops allowed by its
exceptions), the equiv check against the patched RTL's synthesis and the rtl
check against the patched RTL (5 of 65,775 points on random cycles), and
the setup goal met at +32.0 ps (``runs/signoff_full-8.rst``). The equivalence
tool also proves the ECO'd netlist equal to the patched RTL (``make
equiv-eco``: EQUIVALENT), and the own checks pass on the ECO'd layout
(``make own-checks-eco``: all 16 scan chains shift, SLVT share and SRAM clock
lead as release 1.1's).

Not checked here
----------------

Sign-off's bench check takes twelve runs at most, so ``+test=write_through``
joins it as an extra bench: sign-off's coverage and mutants checks run it in
a whole run, and its release bars do not. Its verdict is also judged by
``make bench-eco`` (13 runs) in ``make test`` and CI.
