Release 1.1
===========

Release 1.1 is commit 7722d07. It is a new layout from the flow, on the RTL,
outline, floorplan and limits of release 1.0, with the flow timing on
parasitics that agree with sign-off's, the setup goal of +15 ps, and the
hold cells cut at their causes (``runs/timing_correlation.rst``,
``runs/hold_cells.rst``). The commit was cloned into an empty folder,
``build`` was linked to an empty folder outside the checkout, and the run was::

    make release THREADS=8

which is ``make signoff`` (the flow from synthesis to GDS, a whole sign-off
run with 8 jobs into ``build/signoff/roseburg_swc/``, and the own checks on
the routed netlist), then ``signoff run signoff/roseburg_swc.toml --release``
into ``build/signoff/release/``, ``make handoff`` and ``make
handoff-readback`` against the first run. The drc check alone with seeds 2
to 5 ran beside it, 4 jobs at a time, on another build of the same layout
(``runs/drc_windows.rst``). In this record and in the README the first run
is called ``release-1.1`` and the second ``release-1.1-bars``.

================================  ========  ========  =======
Step                              Start     End       Minutes
================================  ========  ========  =======
flow, synthesis to final GDS      14:19     14:28     9
whole run ``release-1.1``         14:28     15:15     47
own checks                        15:15     15:21     6
release run ``release-1.1-bars``  15:21     16:04     43
hand-off views and read-back      16:04     16:47     43
================================  ========  ========  =======

The final DEF of this build has sha256
685709cc6d529ab4e16975a748c87fa402142d166324abbe35acdc56e12f5caa, the same as
the whole run ``full-6`` (``runs/signoff_full-6.rst``), whose figures are the
ones in ``runs/signoff.csv``, and as the drc runs with other seeds.

Sign-off
--------

Both runs printed the same verdict and the same figures. Verdict lines of
``release-1.1``, notes left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  placement    4 of 4 items passed, 145 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  crossings    8 of 8 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  macros       11 of 11 items passed, 889 s
    PASS  rtl          7 of 7 items passed, 960 s
    PASS  electrical   13 of 13 items passed, 1109 s
    PASS  parasitics   3 of 3 items passed, 1112 s
    PASS  slack        45 of 45 items passed, 1117 s
    PASS  corners      11 of 11 items passed, 1118 s
    PASS  power        4 of 4 items passed, 1362 s
    PASS  routing      6 of 6 items passed, 1547 s
    PASS  gatesim      24 of 24 items passed, 1567 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  drc          3 of 3 items passed, 2382 s
    PASS  mutants      2 of 2 items passed, 2465 s
    PASS  exceptions   3 of 3 items passed, 2810 s
    PASS  constrained  19 of 19 items passed, 2810 s
    PASS  clocks       16 of 16 items passed, 2810 s
    PASS  sdc          21 of 21 items passed, 2811 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS roseburg_swc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-1.1-bars`` ended with the same line; its report marks the run as a
release with no check left out. The goals check passed the setup goal in
both (``setup_slack_ns`` 0.032326, at least 0.015), and the record check
compared all 21 figures with ``runs/signoff.csv``. Every figure of the two
reports is equal to ``full-6``'s but the RTL simulation's run time.
``signoff/pending`` is empty.

Release 1.0 against release 1.1
-------------------------------

=============================================  ==================  ==================
Figure                                         1.0                 1.1
=============================================  ==================  ==================
setup slack, func SS                           +2.4 ps             +32.3 ps
hold slack, func FF                            +12.0 ps            +3.7 ps
hold slack, func SS                            +26.9 ps            +22.5 ps
placed standard cells                          98,625              88,350
hold cells                                     10,923              512
standard-cell area, sign-off's figure          15,698 um2          14,942 um2
utilization over the L, final                  65.9% (40,979 um2)  64.7% (40,223 um2)
standard cells: internal power                 14.41 mW            14.52 mW
standard cells: switching power                7.20 mW             7.30 mW
standard cells: leakage                        0.11 mW             0.21 mW
clock tree, within the standard cells          7.11 mW             7.14 mW
power on the workload, all                     162.84 mW           163.17 mW
static drop, VDD and VSS                       1.44%, 1.55%        1.44%, 1.56%
SLVT share                                     4.9% (4,842)        13.4% (11,843)
wire length                                    1,067,030 um        1,131,957 um
mutants caught, all and control                28/30, 19/20        28/30, 19/20
line and branch coverage                       100, 99.7%          100, 99.7%
lookup cycles, same set, dual issue            5, 1.000, 2.000     5, 1.000, 2.000
=============================================  ==================  ==================

Release 1.0's figures are from its runs (``runs/release-1.0.rst``, the
power split of ``full-4`` in the specification's Power section before this
release, and ``runs/hold_cells.rst``); release 1.1's from ``release-1.1``,
``make power-split`` on ``full-6`` (the same layout and figures), ``make
cell-breakdown`` and ``make check-slvt`` on this build. Placed standard cells
leave out the macros, taps, end caps and fillers. The utilization over the
L is the flow's final area of macros and standard cells over 62,160 um2.

Setup gained 29.9 ps and the block holds 10,275 fewer cells, 10,411 fewer
hold cells, and 4.8% less standard-cell area. Hold at FF is 8.3 ps lower, as
the flow's hold margin is now 3 ps instead of 10. The standard cells draw
0.31 mW more: leakage doubled with the SLVT share, and switching rose with
6% more wire. Where the wire grew and why release 1.0's later stages ended
at 4.9% SLVT from the same placement (12.8%) was not traced.

Own checks
----------

The own checks passed on the routed netlist of this build: scan shift
through all 16 chains (15 chains of 1,399 or 1,400 flops, 20,987 in all, on
``clk``, one of 61 on ``reg_clk``), the four-state reset run, SLVT share
13.4% (11,843 of 88,350 cells), and the SRAM clock lead, 61.4 to 92.5 ps
ahead of the bank registers (bank 2 the least). ``make cell-breakdown`` on
the same layout gave the README's breakdown.

Hand-off
--------

``make handoff`` built every view of ``doc/integration.rst`` under
``build/handoff/``: the database and DEF, the GDS with the two memories as
empty cells, the abstract LEF (checked for every pin's side and layer and an
empty notch), the Liberty models at SS and FF, each in a session of its own,
the netlist, SPEF at both corners, the SDC of both modes, the platform setup
script and its list of memories, and ``latency.txt``. The netlist bench took
28 minutes to build and 7 to run.

``latency.txt``, as written::

    Commit: 7722d07eeef540e29df95ab4ed3bd3dfad39426e
    Layout: final DEF, sha256 685709cc6d529ab4e16975a748c87fa402142d166324abbe35acdc56e12f5caa

    Figure                               RTL   Netlist
    lookup_cycles                          5         5
    dual_issue_ops_per_cycle           2.000     2.000
    same_set_ops_per_cycle             1.000     1.000
    alternating_bank_ops_per_cycle     2.000     2.000
    queue_bound_ops_per_cycle          1.030     1.030
    cycles                              5324      5324

The read-back (``make handoff-readback SIGNOFF_RUN=build/signoff/roseburg_swc``)
read the netlist with its SPEF and SDC in OpenSTA, and the block as a macro
from its LEF and Liberty in OpenROAD, one session a corner. Slack in ps,
functional mode::

    Corner  Figure                  Sign-off  Netlist  Diff  Model  Diff  Result
    SS      port to register setup  32.3      32.1     -0.2  32.0   -0.3  agrees
    SS      register to port setup  158.0     158.2    +0.2  157.6  -0.4  agrees
    SS      port to register hold   23.2      23.8     +0.6  22.2   -1.0  agrees
    SS      register to port hold   117.4     116.8    -0.6  117.1  -0.3  agrees
    FF      port to register setup  193.8     193.3    -0.5  193.2  -0.6  agrees
    FF      register to port setup  297.4     297.8    +0.5  297.2  -0.2  agrees
    FF      port to register hold   8.5       8.6      +0.1  8.4    -0.2  agrees
    FF      register to port hold   47.3      47.2     -0.1  47.4   +0.1  agrees
    SS      SPEF                                                          same
    FF      SPEF                                                          same
            database                                                      same
    handoff_compare: ok, 0 misses

Every figure agrees within 1.0 ps, and the netlist finds sign-off's worst
path at every figure (``flush_ready`` into ``u_host_port.main_word[12]`` for
the input setup at SS; ``scan_in[0]`` into ``u_host_port.skid_word[13]``'s
scan input for the input hold at FF). The SDC's reference pins are
``g_bank[1].u_bank.g_entry[3].image_q[262]`` for ``clk`` and
``u_csr.address_q[0]`` for ``reg_clk``; their arrivals are in
``doc/integration.rst``, section Timing with the models.

``make equiv`` on the other build of the same layout (the same final netlist,
sha256 20a9a1a0...) ended with the equivalence tool's verdict EQUIVALENT,
with ``scan_en`` and ``test_mode`` held at 0 and the 24 macros compared at
their pins.

What the runs do not cover
--------------------------

DRC ran on the default draw of 173 of the die's 864 windows in each run; the
other seeds on the same layout are in ``runs/drc_windows.rst``. LVS traced
metal and vias to the pins without extracting devices. The SRAMs' timing and
power views are typical only, and power and drop count each macro twice. The
rtl check rests 5 of 65,738 compare points (``u_csr.core_rdata_q`` bits) on
20,000 random cycles; the own equivalence run proves the whole final
netlist. The three mutants that survive are those that ``tb/README.rst``
lists as misses of the bench.
