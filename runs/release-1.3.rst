Release 1.3
===========

Release 1.3 is commit 1199a1b: the two RTL faults of release 1.2 mended and
laid out again by the flow (run record Release 1.3: two RTL faults mended).
The commit was cloned into an empty folder, ``build`` was linked to an empty
folder outside the checkout, and the run was::

    make release THREADS=8

which is ``make signoff`` (the flow from synthesis to GDS, a whole sign-off
run with 8 jobs into ``build/signoff/roseburg_swc/``, the own checks on the
final netlist and the equivalence run), then ``signoff run
signoff/roseburg_swc.toml --release`` into ``build/signoff/release/``, ``make
handoff`` and ``make handoff-readback`` against the first run. The drc check
alone with seeds 2 and 3 ran beside it on the development build of the same
layout (``runs/drc_windows.rst``). In this record and in the README the
first run is called ``release-1.3`` and the second ``release-1.3-bars``.

=======================================================  ========  ========  =======
Step                                                     Start     End       Minutes
=======================================================  ========  ========  =======
platform copy, flow from synthesis to GDS, pictures      16:08     16:17     9
whole run ``release-1.3``                                16:17     16:56     39
own checks on the final layout                           16:56     17:01     5
equivalence (EQUIVALENT)                                 17:01     17:02     1
release run ``release-1.3-bars``                         17:02     17:40     38
hand-off views and read-back                             17:40     18:20     40
=======================================================  ========  ========  =======

The final DEF has sha256 b14ac6a8504de69f..., the digest of the development
build that ``full-10`` judged and of the CI dry run of the same commit.

Verdicts
--------

Both runs printed::

    SIGNOFF PASS roseburg_swc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no lock folder beside it, so the lock check found nothing to
compare (N/A, "there is no ../shared/lock"). The lock check alone, run in the
same checkout once the lock folder was beside it (``--only lock``, run
``lock-1.3``), passed 2 of 2 items. Both runs gave the figures of ``full-10``
(``record`` passed, 21 of 21), with the setup goal met (``setup_slack_ns``
0.026875, at least 0.015), crossings 10 of 10, and the drc check on 173 of
the die's 864 windows with 239,690 markers in the 14 rules that stock blocks
break too and none outside them.

The mutants check passed in both, with 90.0% of the draw "all" and 95.0% of
"control" caught by the main bench alone. Its survivors were mutants 18, 23
and, in ``release-1.3-bars``, 5 of "all", and 109 of "control"
(``tb/README.rst``, Mutants no port sequence can catch). Mutant 23 was set
aside as equivalent by the check's proof in ``full-10`` and left undecided in
both release runs. Mutant 5 is caught by ``+test=write_through`` alone, which
the release bars do not run.

The own checks printed::

    scan: passed, all 16 chains
    XPROP PASS no control output unknown after reset
    check_slvt: ok .../build/flow/final.def: 87561 cells, LVT 15683, RVT 64900, SLVT 6978 (8.0%, limit 25%)
    clock_arrival: passed
    own-checks: all passed

Hand-off
--------

``make handoff`` wrote the views of the final layout to ``build/handoff/``,
and ``make handoff-readback SIGNOFF_RUN=build/signoff/roseburg_swc`` read
them back in fresh sessions and printed ``handoff_compare: ok, 0 misses``.
Worst port slack in the functional mode, in ps (``readback/compare.txt``):

======  ======================  ========  =======  =====
Corner  Figure                  Sign-off  Netlist  Model
======  ======================  ========  =======  =====
SS      port to register setup  47.7      50.2     50.1
SS      register to port setup  110.2     107.7    107.2
SS      port to register hold   3.3       6.5      6.7
SS      register to port hold   120.7     117.6    117.3
FF      port to register setup  208.3     210.8    210.8
FF      register to port setup  269.8     267.3    267.1
FF      port to register hold   1.8       4.0      4.3
FF      register to port hold   51.5      49.3     49.1
======  ======================  ========  =======  =====

Every figure agrees within 3.4 ps (the check's bound is 5 ps), and each
pair names the same start and end; at releases 1.1 and 1.2 they agreed
within 1.0 ps, and why the difference grew was not traced. The SPEF at both
corners and the database equal sign-off's. The clock arrivals at the
budgets' reference pins, which the netlist read-back measured, are in the
integration notes (Timing with the models).

``latency.txt``: the workload on the RTL and on the final netlist (the
netlist run took 260 s) gave the same figures: lookup 5 cycles, dual issue
2.000, same set 1.000, alternating banks 2.000, queue-bound 1.030 operations
per cycle, 5,322 cycles.

``make release`` took 2 hours 11 minutes, with the drc seed runs beside its
first hour.
