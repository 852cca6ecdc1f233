Whole sign-off run full-8
=========================

Release 1.2's layout, the write-through ECO on release 1.1's, was judged in
one whole run with ``--record``
(``signoff run signoff/roseburg_swc_eco.toml --record -j 8``). The layout is
the ECO stage of commit d9e0459 on release 1.1's layout, which the flow
rebuilt from the committed sources with 8 threads (final DEF sha256
685709cc..., release 1.1's). The run took 32 minutes, with the hand-off
views of both releases and the own checks of the ECO'd layout built beside
it at 4 threads. Its figures are in ``runs/signoff.csv`` under
``roseburg_swc_eco`` (commit b899582), beside release 1.1's under
``roseburg_swc``.

An earlier whole run, ``full-7``, was stopped after its parasitics check had
failed: the 17 spare flops renamed by the ECO carried their brackets
unescaped in the database, so the DEF and the SPEF named them otherwise than
the netlist, and 71 nets read as having no parasitics. The ECO now keeps the
escapes that every other flattened name has.

Verdict lines, notes left out::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  design       14 of 14 items passed, 157 s
    PASS  bench        16 of 16 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  frozen       8 of 8 items passed, 359 s
    PASS  grid         7 of 7 items passed, 420 s
    PASS  crossings    8 of 8 items passed, 461 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  parasitics   3 of 3 items passed, 684 s
    PASS  electrical   13 of 13 items passed, 684 s
    PASS  corners      11 of 11 items passed, 690 s
    PASS  slack        45 of 45 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 931 s
    PASS  macros       11 of 11 items passed, 931 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  routing      6 of 6 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1794 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 236136 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  constrained  19 of 19 items passed, 1799 s
    PASS  exceptions   3 of 3 items passed, 1799 s
    PASS  clocks       16 of 16 items passed, 1799 s
    PASS  sdc          21 of 21 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 1879 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roseburg_swc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals check holds the setup goal: ``setup_slack_ns`` 0.032027 (at least
0.015). The frozen check gives ``cells_added`` 17 and ``cells_removed`` 17
(the renamed spare flops, allowed by ``frozen.except``), ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 128. The ECO stage itself destroyed
and routed again 120 nets; the 8 more that the check counts were not traced.

Figures against release 1.1's whole run ``full-6``:

==================================  =================  =================
Figure                              full-6 (1.1)       full-8 (1.2)
==================================  =================  =================
setup slack, func SS                +32.3 ps           +32.0 ps
hold slack, func FF                 +3.7 ps            +3.7 ps
static drop, VDD and VSS            1.44, 1.56%        1.44, 1.55%
power on the workload               163.2 mW           163.2 mW
standard cells: internal,           14.52, 7.30,       14.52, 7.30,
switching, leakage, clock tree      0.21, 7.14 mW      0.21, 7.14 mW
standard cells, sign-off's area     14,942 um2         14,942 um2
placed standard cells               88,350             88,350
synthesized cells                   78,437             78,619
wire length                         1,131,960 um       1,133,796 um
mutants caught, all and control     28/30, 19/20       28/30, 19/20
line and branch coverage            100, 99.7%         100, 99.7%
==================================  =================  =================

The synthesized cells are those of the patched RTL (files.synth), which the
equivalence check proves the ECO'd netlist against. The power split is from
``make power-split POWER_RUN=build/signoff/full-8``. The worst setup path
runs between the same start and end as in ``full-6``, with 0.3 ps less slack;
the three worst setup endpoints of the report are the same in both runs.

Worst setup path of ``func`` at SS (``timing/func/SS/setup.rpt``), first and
last lines::

    Startpoint: flush_ready (input port clocked by clk)
    Endpoint: u_host_port.main_word[12]$_DFFE_PP_
    ...
                  0.4500    0.8230 v input external delay
         1    2.2964    0.0160    0.0065    0.8296 v flush_ready (in)
    ...
                        0.0105    0.0000    1.1421 ^ u_host_port.main_word[12]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                                            1.1421   data arrival time
    ...
                                            1.1742   data required time
                                            0.0320   slack (MET)

Worst hold path of ``func`` at FF (``timing/func/FF/hold.rpt``): from
``u_crossbar.g_bank[7].payload[102]`` to
``g_bank[5].u_bank.g_entry[3].image_q[171]``, +3.7 ps.
