Whole sign-off run full-10
==========================

Release 1.3's layout was judged in one whole run with ``--record``
(``signoff run signoff/roseburg_swc.toml --record --out build/signoff/full-10
-j 8``, signoff 1.6d). The layout is the flow's, from synthesis to GDS with 8
threads, of the mended RTL (run record Release 1.3: two RTL faults mended);
its final DEF has sha256 b14ac6a8504de69f... The run took 37 minutes and
printed::

    SIGNOFF PASS roseburg_swc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` under ``roseburg_swc``; the rows
under ``roseburg_swc_eco`` are release 1.2's from ``full-8``.

The run before it, ``full-9``, on the same layout, was stopped once its
crossings check had failed (8 of 9 items): with ``rst_n``'s "other" entry
cut to the core-side endpoints, the check found four crossings that no entry
listed, from ``reg_rst_n`` and from ``rst_n`` to ``u_csr.request_q`` and
``u_csr.ack_q`` on ``reg_clk``. In the final netlist the synthesis merged the
mended ``csr_ack`` terms with the clear of those two flops: one OA222 per
register-side synchronizer computes the synchronizer's output together with
its test-mode bypass of the pin (``(!test_mode | pin) & (test_mode | q) & (q
| pin)``, with ``q`` the synchronizer flop's output pin), and an AND2 of the
two gates feeds the clear of both flops and ``csr_ack``. With ``test_mode``
at 0 the gate gives ``q`` whatever the pin, so in ``func`` the flops see the
synchronizers' outputs, which assert at once with either pin and are
released on ``reg_clk``. Those two flops now have an
"other" entry of their own whose reason says so. The same crossings check
alone (``--only crossings``, run ``cross-1``) then passed 10 of 10, and so
did ``full-10``.

Verdict lines, notes left out but those of crossings, rtl and drc::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    10 of 10 items passed, 167 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n, other/rst_n#2
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 401 s
    PASS  bench        16 of 16 items passed, 495 s
    PASS  macros       11 of 11 items passed, 554 s
    PASS  power        4 of 4 items passed, 725 s
    PASS  parasitics   3 of 3 items passed, 811 s
    PASS  electrical   13 of 13 items passed, 811 s
    PASS  slack        45 of 45 items passed, 815 s
    PASS  corners      11 of 11 items passed, 815 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  routing      6 of 6 items passed, 1093 s
    PASS  rtl          7 of 7 items passed, 1101 s
            note: not a full proof: 4 of 65787 compare points rest on 20000 random cycles (u_csr.core_rdata_q[10], u_csr.core_rdata_q[11], u_csr.core_rdata_q[12] and 1 more)
    PASS  gatesim      24 of 24 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1699 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 239690 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  exceptions   3 of 3 items passed, 2232 s
    PASS  clocks       16 of 16 items passed, 2232 s
    PASS  constrained  19 of 19 items passed, 2232 s
    PASS  sdc          21 of 21 items passed, 2233 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Crossings of the reset pins
---------------------------

The crossing check's lines (``crossings/crossings.tsv``) from ``rst_n`` and
``reg_rst_n``, counted by endpoint clock and the entry that lists them:

=========  =========  ======  ===================  ==============================================
From       To clock   Lines   Entry                Endpoints
=========  =========  ======  ===================  ==============================================
rst_n      clk        2       reset/rst_n          ``u_core_reset.stages[0]``, ``[1]``
rst_n      clk        2,611   other/rst_n          ``g_bank*`` 264, ``u_stream_table`` 1,893,
                                                   ``u_release_queue`` 81, ``u_flush_queue`` 73,
                                                   ``u_crossbar`` 25, ``u_host_port`` 7,
                                                   ``u_back_end_port`` 7, ``u_csr.cfg*`` 19,
                                                   ``u_csr.g_quota*`` 240, ``u_csr.core_ack_q``,
                                                   ``sweep_done``
rst_n      reg_clk    2       reset/rst_n#2        ``u_core_reset_on_register_side.stages[0]``,
                                                   ``[1]``
rst_n      reg_clk    2       other/rst_n#2        ``u_csr.request_q``, ``u_csr.ack_q``
reg_rst_n  reg_clk    2       reset/reg_rst_n      ``u_register_reset.stages[0]``, ``[1]``
reg_rst_n  reg_clk    2       other/rst_n#2        ``u_csr.request_q``, ``u_csr.ack_q``
=========  =========  ======  ===================  ==============================================

No line from ``rst_n`` to a ``reg_clk`` endpoint is listed under the core
side's entry, and no line is unlisted.

Figures against release 1.2
---------------------------

==================================  =================  =================
Figure                              full-8 (1.2)       full-10 (1.3)
==================================  =================  =================
setup slack, func SS                +32.0 ps           +26.9 ps
hold slack, func FF                 +3.7 ps            +1.8 ps
static drop, VDD and VSS            1.44, 1.55%        1.44, 1.55%
power on the workload               163.2 mW           163.4 mW
standard cells: internal,           14.52, 7.30,       14.78, 7.43,
switching, leakage, clock tree      0.21, 7.14 mW      0.15, 7.65 mW
standard cells, sign-off's area     14,942 um2         14,948 um2
placed standard cells               88,350             87,561
synthesized cells                   78,619             77,725
wire length                         1,133,796 um       1,132,530 um
mutants caught, all and control     28/30, 19/20       28/30, 19/20
line and branch coverage            100, 99.7%         100, 99.7%
workload cycles                     5,324              5,322
==================================  =================  =================

The power split is from ``make power-split POWER_RUN=build/signoff/full-10``.
Release 1.3 is a new layout, so the two columns differ by the flow's run as
well as by the RTL change. The flow's own figures on the way: placement WNS
+9.2 ps with no overflow at 64.1% utilization over the L and 13.1% SLVT;
after global route and repair setup +30.0 ps and hold +3.5 ps; detailed
routing with 0 violations; final stage setup +21.9 ps at SS and hold +3.4 ps
at FF, 87,585 cells with the macros, 8.0% SLVT.

Worst setup path of ``func`` at SS: from bank 3's ``u_ways_low.u_macro`` to
``g_bank[3].u_bank.rsp[36]``, +26.9 ps, through the SRAM clock branch
``sram_clock_buffer_3`` (the path is timed on the macro's typical view with
its 10% derate). Worst hold path of ``func`` at FF: from ``scan_in[7]`` to
the scan input of ``g_bank[1].u_bank.g_entry[3].image_q[181]``, +1.8 ps.

``make timing-correlation SIGNOFF_RUN=build/signoff/full-10`` sets the
flow's final slack against this run's at the 100 worst endpoints: setup mean
difference +0.9 ps, mean absolute 1.9 ps, and 4 endpoints more than 5 ps
apart, all bank response registers behind an SRAM, where the flow reads 5.0
to 5.4 ps less slack than sign-off; hold mean +0.4 ps, worst +2.3 ps. The
cause of the setup difference at those endpoints was not traced.
