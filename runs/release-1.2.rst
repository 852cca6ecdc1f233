Release 1.2
===========

Release 1.2 is commit b899582: write-through mode and revision 2 as a
metal-only ECO of release 1.1 (``runs/eco-1.2.rst``). The commit was cloned
into an empty folder, ``build`` was linked to an empty folder outside the
checkout, and the run was::

    make release THREADS=8

which is ``make signoff`` (release 1.1's flow from synthesis to GDS, the check
of its final DEF against release 1.1's digest, the patched RTL's synthesis,
the ECO with its extraction, final stage and GDS, a whole sign-off run with 8
jobs into ``build/signoff/roseburg_swc_eco/``, the own checks on the ECO'd
layout and the equivalence run), then ``signoff run
signoff/roseburg_swc_eco.toml --release`` into ``build/signoff/release/``,
``make handoff`` and ``make handoff-readback`` against the first run. The CI
dry run of the same commit ran beside its first half. In this record and in
the README the first run is called ``release-1.2`` and the second
``release-1.2-bars``.

=======================================================  ========  ========  =======
Step                                                     Start     End       Minutes
=======================================================  ========  ========  =======
platform copy, release 1.1's flow from synthesis to GDS  21:39     21:45     6
digest check, patched synthesis, ECO, its GDS, pictures  21:45     21:48     3
whole run ``release-1.2``                                21:48     22:17     29
own checks on the ECO'd layout                           22:17     22:21     4
equivalence of the ECO'd netlist (EQUIVALENT)            22:21     22:22     1
release run ``release-1.2-bars``                         22:22     22:51     29
hand-off views and read-back                             22:51     23:21     30
=======================================================  ========  ========  =======

The rebuilt final DEF of release 1.1 has release 1.1's digest, and the ECO'd
final DEF (sha256 2f66454b...) equals the one of ``full-8`` and of the CI dry
run, byte for byte.

Verdicts
--------

Whole run ``release-1.2``, notes left out::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  bench        16 of 16 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  frozen       8 of 8 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  crossings    8 of 8 items passed, 430 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  electrical   13 of 13 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 611 s
    PASS  slack        45 of 45 items passed, 617 s
    PASS  corners      11 of 11 items passed, 617 s
    PASS  macros       11 of 11 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 804 s
    PASS  routing      6 of 6 items passed, 1024 s
    PASS  gatesim      24 of 24 items passed, 1047 s
    PASS  power        4 of 4 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1669 s
    PASS  exceptions   3 of 3 items passed, 1727 s
    PASS  clocks       16 of 16 items passed, 1727 s
    PASS  constrained  19 of 19 items passed, 1727 s
    PASS  sdc          21 of 21 items passed, 1727 s
    PASS  mutants      2 of 2 items passed, 1746 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS roseburg_swc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release run ``release-1.2-bars``, notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 165 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  crossings    8 of 8 items passed, 268 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  frozen       8 of 8 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  macros       11 of 11 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 475 s
    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  electrical   13 of 13 items passed, 565 s
    PASS  slack        45 of 45 items passed, 572 s
    PASS  corners      11 of 11 items passed, 572 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  power        4 of 4 items passed, 885 s
    PASS  routing      6 of 6 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1675 s
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  exceptions   3 of 3 items passed, 1773 s
    PASS  clocks       16 of 16 items passed, 1774 s
    PASS  constrained  19 of 19 items passed, 1774 s
    PASS  sdc          21 of 21 items passed, 1774 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS roseburg_swc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran the drc check on 173 of the die's 864 windows, with 236,136 markers
in the 17 rules that stock blocks break too, not judged, and none outside
them. Both gave the figures of ``full-8`` (``record`` passed, 21 of 21), with
the setup goal met (``setup_slack_ns`` 0.032027, at least 0.015), the frozen
check passed 8 of 8 and the mutants check passed on the main bench alone at
the release (28 of 30 and 19 of 20). The own checks printed::

    scan: passed, all 16 chains
    XPROP PASS no control output unknown after reset
    check_slvt: ok .../build/eco/final.def: 88350 cells, LVT 16073, RVT 60434, SLVT 11843 (13.4%, limit 25%)
    clock_arrival: passed
    own-checks: all passed

Release 1.1 against release 1.2
-------------------------------

==================================  =================  =================
Figure                              Release 1.1        Release 1.2
==================================  =================  =================
setup slack, func SS                +32.3 ps           +32.0 ps
hold slack, func FF                 +3.7 ps            +3.7 ps
spare cells used                    0                  68
spare cells left                    936                868 (724 logic,
                                                       144 ties)
placed standard cells               88,350             88,350
nets routed again                                      120 (ECO stage),
                                                       128 (frozen check)
masks changed                                          M1 to M7, V1 to V6
power on the workload               163.2 mW           163.2 mW
static drop, VDD and VSS            1.44, 1.56%        1.44, 1.55%
wire length                         1,131,960 um       1,133,796 um
==================================  =================  =================

Release 1.1's figures are from its run ``release-1.1`` (``runs/release-1.1.rst``),
release 1.2's from ``release-1.2`` and the ECO record.

Hand-off
--------

``make handoff`` built every view of ``doc/integration.rst`` under
``build/handoff/`` from the ECO'd layout: the database and DEF, the GDS with
the two memories as empty cells, the abstract LEF (checked for every pin's
side and layer and an empty notch), the Liberty models at SS and FF, each in
a session of its own, the netlist, SPEF at both corners, the SDC of both
modes, the platform setup script and its list of memories, and
``latency.txt``. The netlist bench took 20 minutes to build and 3 to run.

``latency.txt``, as written (the RTL run is release 1.2's bench on the
patched RTL)::

    Workload figures of roseburg_swc on the RTL and on the final netlist

    Commit: b899582e4db6b0c5eca1bb8524a6d98444736818
    Layout: final DEF, sha256 2f66454ba239f7c57abc1225ffc099c0a5f582885df628a8c641eb0c421eddf4
    RTL run (0 s): /work/rel12/main/build/eco/tb/obj/Vroseburg_swc_tb +test=workload +period_ns=0.9
    netlist run (174 s): /work/rel12/main/build/handoff/work/gatesim/obj/Vroseburg_swc_tb +test=workload +period_ns=0.9 +verilator+rand+reset+2 +verilator+seed+1

    Figure                               RTL   Netlist
    lookup_cycles                          5         5
    dual_issue_ops_per_cycle           2.000     2.000
    same_set_ops_per_cycle             1.000     1.000
    alternating_bank_ops_per_cycle     2.000     2.000
    queue_bound_ops_per_cycle          1.030     1.030
    cycles                              5324      5324

The read-back (``make handoff-readback SIGNOFF_RUN=build/signoff/roseburg_swc_eco``)
read the netlist with its SPEF and SDC in OpenSTA, and the block as a macro
from its LEF and Liberty in OpenROAD, one session a corner. Slack in ps,
functional mode::

    ======  ======================  ========  =======  ====  =====  ====  ======
    Corner  Figure                  Sign-off  Netlist  Diff  Model  Diff  Result
    ======  ======================  ========  =======  ====  =====  ====  ======
    SS      port to register setup  32.0      31.9     -0.1  31.8   -0.2  agrees
    SS      register to port setup  158.3     158.4    +0.1  157.8  -0.6  agrees
    SS      port to register hold   23.0      23.9     +1.0  22.4   -0.6  agrees
    SS      register to port hold   117.6     116.6    -1.0  116.9  -0.7  agrees
    FF      port to register setup  193.9     193.3    -0.6  193.2  -0.7  agrees
    FF      register to port setup  297.4     297.9    +0.6  297.3  -0.1  agrees
    FF      port to register hold   8.5       8.7      +0.2  8.4    -0.1  agrees
    FF      register to port hold   47.3      47.1     -0.1  47.3   +0.0  agrees
    SS      SPEF                                                          same
    FF      SPEF                                                          same
            database                                                      same
    ======  ======================  ========  =======  ====  =====  ====  ======
    
    SS port to register setup, sign-off: 32.0 ps from flush_ready to u_host_port.main_word[12]$_DFFE_PP_/D
    SS port to register setup, netlist: 31.9 ps from flush_ready to u_host_port.main_word[12]$_DFFE_PP_/D
    SS port to register setup, model: 31.8 ps from flush_ready to u_block/flush_ready
    SS register to port setup, sign-off: 158.3 ps from u_flush_queue.out_word[24]$_DFFE_PP_/QN to flush_data[24]
    SS register to port setup, netlist: 158.4 ps from u_flush_queue.out_word[24]$_DFFE_PP_/QN to flush_data[24]
    SS register to port setup, model: 157.8 ps from u_block/flush_data[24] to flush_data[24]
    SS port to register hold, sign-off: 23.0 ps from be_req_data[23] to u_back_end_port.main_place[1]$_DFFE_PP_/D
    SS port to register hold, netlist: 23.9 ps from be_req_data[23] to u_back_end_port.main_place[1]$_DFFE_PP_/D
    SS port to register hold, model: 22.4 ps from be_req_data[23] to u_block/be_req_data[23]
    SS register to port hold, sign-off: 117.6 ps from u_flush_queue.out_word[58]$_DFFE_PP_/QN to flush_data[58]
    SS register to port hold, netlist: 116.6 ps from u_flush_queue.out_word[58]$_DFFE_PP_/QN to flush_data[58]
    SS register to port hold, model: 116.9 ps from u_block/flush_data[58] to flush_data[58]
    FF port to register setup, sign-off: 193.9 ps from flush_ready to u_stream_table.in_flight[11]$_SDFFE_PP0P_/D
    FF port to register setup, netlist: 193.3 ps from flush_ready to u_stream_table.in_flight[11]$_SDFFE_PP0P_/D
    FF port to register setup, model: 193.2 ps from flush_ready to u_block/flush_ready
    FF register to port setup, sign-off: 297.4 ps from u_flush_queue.out_word[24]$_DFFE_PP_/QN to flush_data[24]
    FF register to port setup, netlist: 297.9 ps from u_flush_queue.out_word[24]$_DFFE_PP_/QN to flush_data[24]
    FF register to port setup, model: 297.3 ps from u_block/flush_data[24] to flush_data[24]
    FF port to register hold, sign-off: 8.5 ps from scan_in[0] to u_host_port.skid_word[13]$_DFFE_PP_/SI
    FF port to register hold, netlist: 8.7 ps from scan_in[0] to u_host_port.skid_word[13]$_DFFE_PP_/SI
    FF port to register hold, model: 8.4 ps from scan_in[0] to u_block/scan_in[0]
    FF register to port hold, sign-off: 47.3 ps from u_flush_queue.out_word[58]$_DFFE_PP_/QN to flush_data[58]
    FF register to port hold, netlist: 47.1 ps from u_flush_queue.out_word[58]$_DFFE_PP_/QN to flush_data[58]
    FF register to port hold, model: 47.3 ps from u_block/flush_data[58] to flush_data[58]
    handoff_compare: ok, 0 misses

Every figure agrees within 1.0 ps, and the netlist finds sign-off's worst
input setup path at SS (``flush_ready`` into ``u_host_port.main_word[12]``).
The SDC's reference pins are those of release 1.1; their arrivals are in
``doc/integration.rst``, section Timing with the models. Which views differ
from release 1.1's is in the same document, section Release 1.2 against
release 1.1.

What the runs do not cover
--------------------------

DRC ran on the default draw of 173 of the die's 864 windows in each run; the
seeds 2 to 8 were run on release 1.1's layout only (``runs/drc_windows.rst``),
and the ECO changed M1 to M7 and V1 to V6. The release bars do not count the
extra bench ``+test=write_through`` in coverage and mutants, so at the release
the twelve runs of the main bench carried both (100% of lines, 99.7% of
branches, 28 of 30 and 19 of 20 mutants); ``make bench-eco`` ran all 13 runs
in the build of ``make test`` on the development build and in the CI dry run.

Findings on release 1.1
-----------------------

A netlist named on make's command line no longer restarts the flow. The
flow's input, ``NETLIST``, is fixed in ``flow/flow.mk``, and make stops at
once when it is given on the command line; the own checks name their netlist
as ``CHECK_NETLIST``. On the development build of release 1.2, with release
1.1's layout built::

    $ make check-withdrawn NETLIST=build/flow/final.v
    flow/flow.mk:10: *** NETLIST is the flow's input and can't be set; name a
    netlist to check as CHECK_NETLIST.  Stop.
    $ make check-withdrawn CHECK_NETLIST=build/flow/final.v CHECK_DEF=build/flow/final.def
    check_withdrawn: ok build/flow/final.v
    check_withdrawn: ok build/flow/final.def
    check_withdrawn: ok /work/main/build/flow/final.gds

Both left every stage's database as it was (the same dates) and the final
DEF at release 1.1's digest. The README's warning is gone.

The run records, the testbench notes, the protocol model's notes, the
specification and the RTL's comments now say what was run and what a unit
does, without first person; the RTL changed in comments only, and the flow
rebuilds release 1.1's final DEF byte for byte from it.
