Whole sign-off run full-4
=========================

The layout with spare cells was judged in one whole run with ``--record``
(``signoff run signoff/roseburg_swc.toml -j 4 --record``, output folder
``full-4``). The layout is that of the flow of commit 5d6794e, built at 8
threads, the bench that of commit 12f40d2, and the locked limits now hold
the outline as a goal. The run took 127 minutes, beside the DRC runs of
other seeds (``runs/drc_windows.rst``). A first start of the same run was
stopped after 39 minutes when the machine ran out of memory beside a
gate-level bench build, and its output was not used.

Verdict lines, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  rtl          7 of 7 items passed, 1517 s
    PASS  coverage     3 of 3 items passed, 1536 s
    PASS  equiv        6 of 6 items passed, 1683 s
    PASS  slack        45 of 45 items passed, 2242 s
    PASS  ir           2 of 2 items passed, 3868 s
    PASS  gatesim      24 of 24 items passed, 5187 s
    PASS  clocks       16 of 16 items passed, 5259 s
    PASS  drc          3 of 3 items passed, 7572 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7627 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roseburg_swc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 16 checks passed as well. With ``--record`` the record check writes
the figures and compares nothing, so a run without it must still confirm
them.

==================================  ============  ============
Figure                              full-3        full-4
==================================  ============  ============
setup slack, func SS                +16.3 ps      +2.4 ps
hold slack, func FF                 +10.9 ps      +12.0 ps
hold slack, func SS                 +25.8 ps      +26.9 ps
static drop, VDD and VSS            1.44, 1.55%   1.44, 1.55%
power on the workload               162.8 mW      162.8 mW
placed cells                        100,550       98,625
die area                            84,960 um2    84,960 um2
mutants caught, all and control     26/30, 16/20  28/30, 19/20
line and branch coverage            100, 99.7%    100, 99.7%
==================================  ============  ============

The spare flops passed the equiv, rtl and structure checks with no entry in
the configuration: they feed only scan inputs, which ``scan_en`` at 0 holds
off. The worst setup path at SS is now +2.4 ps. The three surviving mutants
are those that ``tb/README.rst`` lists as misses of the bench.

What the run does not cover: DRC ran on a fifth of the windows (the other
seeds are in ``runs/drc_windows.rst``), LVS traced metal and vias to the pins
without extracting devices, and the SRAMs' timing and power views are typical
only. Power and drop count each macro twice, once by its Liberty view and
once by the configured per-macro figure (specification, Power).
