Whole sign-off run full-6
=========================

The new layout was judged in one whole run with ``--record``
(``signoff run signoff/roseburg_swc.toml --record -j 10``). The layout is that
of the flow of commit c0d9e7d (later commits up to 1a1d449 change scripts
that the flow does not run, and records), built with 8 threads on a clean
checkout of 1a1d449 with an empty build folder by ``make finish``. Its final
DEF has sha256 685709cc6d529ab4e16975a748c87fa402142d166324abbe35acdc56e12f5caa,
the same as the trial ``hold-4`` and the final DEF of the CI dry run on
4dfeb3a. The run took 41 minutes with nothing beside it. Its figures are in
``runs/signoff.csv`` (commit 7722d07).

Verdict lines, notes left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  crossings    8 of 8 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  grid         7 of 7 items passed, 524 s
    PASS  rtl          7 of 7 items passed, 700 s
    PASS  electrical   13 of 13 items passed, 835 s
    PASS  parasitics   3 of 3 items passed, 837 s
    PASS  slack        45 of 45 items passed, 843 s
    PASS  corners      11 of 11 items passed, 843 s
    PASS  gatesim      24 of 24 items passed, 874 s
    PASS  macros       11 of 11 items passed, 880 s
    PASS  power        4 of 4 items passed, 1097 s
    PASS  routing      6 of 6 items passed, 1399 s
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 1815 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 236082 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1888 s
    PASS  exceptions   3 of 3 items passed, 2453 s
    PASS  clocks       16 of 16 items passed, 2454 s
    PASS  constrained  19 of 19 items passed, 2454 s
    PASS  sdc          21 of 21 items passed, 2455 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roseburg_swc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check now holds the setup goal of the specification's Timing
section: ``setup_slack_ns`` 0.032326 (at least 0.015).

Figures against release 1.0's whole run ``full-4``:

==================================  =================  =================
Figure                              full-4             full-6
==================================  =================  =================
setup slack, func SS                +2.4 ps            +32.3 ps
hold slack, func FF                 +12.0 ps           +3.7 ps
hold slack, func SS                 +26.9 ps           +22.5 ps
static drop, VDD and VSS            1.44, 1.55%        1.44, 1.56%
power on the workload               162.8 mW           163.2 mW
standard cells, sign-off's area     15,698 um2         14,942 um2
placed standard cells               98,625             88,350
wire length                         1,067,030 um       1,131,960 um
die area                            84,960 um2         84,960 um2
mutants caught, all and control     28/30, 19/20       28/30, 19/20
line and branch coverage            100, 99.7%         100, 99.7%
==================================  =================  =================

The wire length grew by 6%. The new layout has fewer cells but longer
routes; where the extra length lies was not traced. The placed cells are
counted by ``make cell-breakdown`` on the final DEF (24 macros, taps, end
caps and fillers not counted); the power split is in ``runs/release-1.1.rst``.

Worst setup path of ``func`` at SS (``timing/func/SS/setup.rpt``; the report
lists the ``path delay`` group of the reset paths first, whose worst is
+117.6 ps), first and last lines::

    Startpoint: flush_ready (input port clocked by clk)
    Endpoint: u_host_port.main_word[12]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    ...
                        0.0108    0.0001    0.3726 ^ g_bank[6].u_bank.g_entry[2].image_q[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4500    0.8226 v input external delay
         1    2.2964    0.0160    0.0065    0.8291 v flush_ready (in)
         1    4.9669    0.0129    0.0197    0.8489 v input12829/Y (BUFx6f_ASAP7_75t_SL)
    ...
         1    0.5389    0.0143    0.0266    1.0915 ^ _136376_/Y (AO32x1_ASAP7_75t_SL)
         1    0.5489    0.0106    0.0258    1.1173 ^ hold20325/Y (BUFx2_ASAP7_75t_R)
         1    0.5448    0.0105    0.0244    1.1416 ^ hold20326/Y (BUFx2_ASAP7_75t_R)
                        0.0105    0.0000    1.1417 ^ u_host_port.main_word[12]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                                            1.1417   data arrival time
    ...
                        0.0312    0.0017    1.2278 ^ u_host_port.main_word[12]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                                 -0.0270    1.2008   clock uncertainty
                                 -0.0268    1.1740   library setup time
                                            1.1740   data required time
                                            0.0323   slack (MET)

The input's external delay of 450 ps counts from the clock arrival at the
SDC's reference flop. The path's 50 ps after the AO32 are two hold cells of
the port-input class (``runs/hold_cells.rst``); the path and the nine after
it are discussed in ``runs/timing_correlation.rst``, Setup margin.

Worst hold path of ``func`` at FF (``timing/func/FF/hold.rpt``)::

    Startpoint: u_crossbar.g_bank[7].payload[102]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_bank[5].u_bank.g_entry[3].image_q[171]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    ...
                        0.0079    0.0005    0.2022 ^ u_crossbar.g_bank[7].payload[102]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         1    4.7847    0.0142    0.0236    0.2258 v u_crossbar.g_bank[7].payload[102]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         7   23.9320    0.0352    0.0097    0.2355 ^ rebuffer14057/Y (INVx4_ASAP7_75t_SL)
         1    2.2372    0.0197    0.0147    0.2503 v rebuffer20125/Y (INVx1_ASAP7_75t_R)
                        0.0197    0.0004    0.2507 v g_bank[5].u_bank.g_entry[3].image_q[171]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2507   data arrival time
    ...
                        0.0159    0.0018    0.2402 ^ g_bank[5].u_bank.g_entry[3].image_q[171]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2482   clock uncertainty
                                 -0.0072    0.2410   clock reconvergence pessimism
                                  0.0060    0.2470   library hold time
                                            0.2470   data required time
                                            0.0037   slack (MET)

This is a scan link from the crossbar into bank 5 between two clock leaves:
the capture clock arrives 38 ps after the launch clock, the link's clock to
data delay is 48.5 ps with no hold cell, and the flow's hold repair stops at
its 3 ps margin, which leaves +3.7 ps in sign-off.

What the run does not cover: DRC ran on 173 of the 864 windows (the other
seeds are in ``runs/drc_windows.rst``), LVS traced metal and vias to the pins
without extracting devices, and the SRAMs' timing and power views are typical
only. Power and drop count each macro twice, once by its Liberty view and
once by the configured per-macro figure (specification, Power). Three
mutants survive, those that ``tb/README.rst`` lists as misses of the bench.
