Release 1.0
===========

Release 1.0 is commit 7485252. It was cloned into an empty folder,
``build`` was linked to an empty folder outside the checkout, and the run was::

    make release THREADS=8

which is ``make signoff`` (the flow from synthesis to GDS, a whole sign-off
run with 8 jobs into ``build/signoff/roseburg_swc/``, and the own checks on
the routed netlist), then ``signoff run signoff/roseburg_swc.toml --release``
into ``build/signoff/release/``, ``make handoff`` and ``make
handoff-readback`` against the first run. Nothing else ran beside the two
sign-off runs. Two short timing probes (``runs/setup_margin_trace.rst``) ran
beside the flow, and ``make equiv`` and the floorplan checks beside the
hand-off. In this record and in the README the first
run is called ``release-1.0`` and the second ``release-1.0-bars``.

================================  ========  ========  =======
Step                              Start     End       Minutes
================================  ========  ========  =======
flow, synthesis to final GDS      23:51     00:01     10
whole run ``release-1.0``         00:02     01:11     69
own checks                        01:11     01:20     9
release run ``release-1.0-bars``  01:20     02:25     65
hand-off views and read-back      02:25     03:21     56
================================  ========  ========  =======

The final DEF of this build equals, byte for byte, the one that the runs
``full-4`` and ``drc-seed2`` to ``drc-seed8`` judged, so those runs stand for
this layout too.

Sign-off
--------

Both runs printed the same verdict and the same figures. Verdict lines of
``release-1.0``, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  crossings    8 of 8 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 451 s
    PASS  lvs          7 of 7 items passed, 965 s
    PASS  electrical   13 of 13 items passed, 1305 s
    PASS  parasitics   3 of 3 items passed, 1320 s
    PASS  slack        45 of 45 items passed, 1329 s
    PASS  corners      11 of 11 items passed, 1331 s
    PASS  rtl          7 of 7 items passed, 1422 s
    PASS  macros       11 of 11 items passed, 1718 s
    PASS  power        4 of 4 items passed, 2193 s
    PASS  gatesim      24 of 24 items passed, 2316 s
    PASS  routing      6 of 6 items passed, 2571 s
    PASS  ir           2 of 2 items passed, 2791 s
    PASS  drc          3 of 3 items passed, 4040 s
    PASS  mutants      2 of 2 items passed, 4094 s
    PASS  exceptions   3 of 3 items passed, 4137 s
    PASS  constrained  19 of 19 items passed, 4137 s
    PASS  clocks       16 of 16 items passed, 4137 s
    PASS  sdc          21 of 21 items passed, 4138 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS roseburg_swc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``release-1.0-bars`` ended with the same line. Its report marks the run as a
release, and the record check compared all 21 figures with
``runs/signoff.csv`` in both runs. ``signoff/pending`` is empty.

Figures against the README
--------------------------

======================================  ==================  ==================
Figure                                  README before       release-1.0
======================================  ==================  ==================
setup slack, func SS                    +2.4 ps (full-4)    +2.4 ps
hold slack, func FF                     +12.0 ps            +12.0 ps
hold slack, func SS                     +26.9 ps            +26.9 ps
static drop, VDD and VSS                1.44, 1.55%         1.44, 1.55%
power on the workload                   162.8 mW            162.8 mW
macro power (Liberty and configured)    141.1 mW            141.1 mW
placed cells                            98,625              98,625
synthesized cells                       78,437              78,437
die area                                84,960 um2          84,960 um2
mutants caught, all and control         28/30, 19/20        28/30, 19/20
line and branch coverage                100, 99.7%          100, 99.7%
lookup cycles, same set, dual issue     5, 1.000, 2.000     5, 1.000, 2.000
alternating banks, queue-bound          2.000, 1.030        2.000, 1.030
======================================  ==================  ==================

The own checks passed on the routed netlist of this build: scan shift
through all 16 chains (15 chains of 20,987 flops on ``clk``, one of 61 on
``reg_clk``), SLVT share 4.9% (4,842 of 98,625 cells) and the SRAM clock
lead, 66.9 to 98.3 ps ahead of the bank registers. ``make check-floorplan
check-withdrawn cell-breakdown`` and ``make equiv`` ran afterwards on the
same build: utilization over the L 64.2%, 936 spare cells with every cell
within 27.0 um of one, no withdrawn macro in the netlist, placed DEF or GDS,
the cell breakdown of the README, and the equivalence tool found the final
netlist equal to the RTL (with ``scan_en`` and ``test_mode`` at 0).

Hand-off
--------

``make handoff`` built every view of ``doc/integration.rst`` under
``build/handoff/``: the database and DEF, the GDS with the two memories as
empty cells, the abstract LEF (checked for every pin's side and layer and an
empty notch), the Liberty models at SS and FF, each in a session of its own,
the netlist, SPEF at both corners, the SDC of both modes, the platform setup
script and its list of memories, and ``latency.txt``. The netlist bench took
about 45 minutes to build and 6 to run, and the build needed up to 29 GB.

``latency.txt``, as written::

    Commit: 7485252333b83a75cb1ec6aba20d0206d134e009
    Layout: final DEF, sha256 c5ffce1758706d57c661eb555c9b8410d36130592b8e33f84487af289053b58b

    Figure                               RTL   Netlist
    lookup_cycles                          5         5
    dual_issue_ops_per_cycle           2.000     2.000
    same_set_ops_per_cycle             1.000     1.000
    alternating_bank_ops_per_cycle     2.000     2.000
    queue_bound_ops_per_cycle          1.030     1.030
    cycles                              5324      5324

The read-back (``make handoff-readback SIGNOFF_RUN=build/signoff/roseburg_swc``)
read the netlist with its SPEF and SDC in OpenSTA, and the block as a macro
from its LEF and Liberty in OpenROAD, one session a corner, as in
``runs/handoff_readback.rst``. Slack in ps, functional mode::

    Corner  Figure                  Sign-off  Netlist  Diff  Model  Diff  Result
    SS      port to register setup  12.0      12.7     +0.6  12.5   +0.5  agrees
    SS      register to port setup  136.7     136.1    -0.6  134.8  -2.0  agrees
    SS      port to register hold   47.5      48.7     +1.1  48.4   +0.9  agrees
    SS      register to port hold   117.7     116.5    -1.1  116.9  -0.8  agrees
    FF      port to register setup  190.3     189.5    -0.7  189.4  -0.9  agrees
    FF      register to port setup  291.5     292.2    +0.7  291.4  -0.1  agrees
    FF      port to register hold   17.1      17.1     +0.0  16.6   -0.5  agrees
    FF      register to port hold   46.8      46.5     -0.2  46.7   +0.0  agrees
    SS      SPEF                                                          same
    FF      SPEF                                                          same
            database                                                      same
    handoff_compare: ok, 0 misses

Every figure agrees within 2.0 ps. The netlist finds sign-off's worst path
at every figure (for example ``flush_ready`` into
``u_host_port.main_word[57]`` for the input setup at SS). The model's worst
input hold at SS ends at ``be_req_data[10]`` (48.4 ps) where the flat timing
has ``flush_ready`` (47.5), for the lumped pin load that the model puts in
place of the routed port net, as before. The clock arrivals at the SDC's
reference pins that the model's budgets took are in ``doc/integration.rst``,
section Timing with the models.

What the runs do not cover
--------------------------

DRC ran on the default draw of 173 of the die's 864 windows, as in
``full-4``; with seeds 2 to 8 on the same layout, 380 windows were checked
(``runs/drc_windows.rst``). LVS traced metal and vias to the pins without
extracting devices. The SRAMs' timing and power views are typical only, and
power and drop count each macro twice. The rtl check rests 5 of 65,750
compare points (``u_csr.core_rdata_q`` bits) on 20,000 random cycles; the
equivalence run above proves the whole final netlist. The three mutants that
survive are those that ``tb/README.rst`` lists as misses of the bench.
