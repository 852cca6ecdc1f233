Flow timing against sign-off, and the setup margin
===================================================

Release 1.0 met setup by +2.4 ps at SS while the flow's own final report
read +9.9 ps, and its worst path (bank 6's response register) was read
19.6 ps better by the flow than by sign-off (``runs/setup_margin_trace.rst``).
The flow now times the routed design on parasitics that equal sign-off's, its
earlier stages keep margins measured against them, and the layout of commit
c0d9e7d meets setup by +32.3 ps in sign-off with the flow within 1.1 ps of
it at every one of the 100 worst endpoints.

The flow's extraction
---------------------

``make timing-correlation`` times the ECO's database on a SPEF in the layout
tool and sets every endpoint's slack against a sign-off run's, for the 100
worst endpoints of ``func`` by sign-off's slack, setup at SS and hold at FF.
On release 1.0 against the whole run ``full-4`` (``runs/timing_correlation_1.0.txt``):

=========================================  =====  =========  =====  ===========
Parasitics the flow timed on, release 1.0  Mean   Mean abs.  Worst  Beyond 5 ps
=========================================  =====  =========  =====  ===========
setup: the layout tool's extraction        -0.3   5.4        +19.8  49
setup: OpenROAD, no cut resistance         +3.0   3.2        +13.6  17
setup: sign-off's own SPEF                 -0.3   0.5        -6.7   3
hold: the layout tool's extraction         +0.7   0.7        +9.4   2
hold: sign-off's own SPEF                  +0.0   0.0        +0.1   0
=========================================  =====  =========  =====  ===========

A difference is the flow's slack less sign-off's, in ps, so a positive one
is optimistic. The timer agrees once it reads sign-off's SPEF, so the gap was
the extraction. The layout tool's extractor leaves the cut layers'
resistance out: setting it on the technology, as the hand-off extraction
does, changed none of its results, nor did its other extraction options
(41 to 49 setup endpoints beyond 5 ps in each). OpenROAD's extractor with
the cut resistances of the kit's ``setRC.tcl`` gives a SPEF equal to
sign-off's but for the date line. Its errors were also not a constant
factor: on rsp[27]'s long wire sign-off has 20.2 and 19.7 fF against 18.65
and 18.6 fF, mostly coupling, while over all nets it has less capacitance
(181 against 196 pF).

Three setup endpoints stay 5.0 to 6.7 ps pessimistic in the flow even on
sign-off's SPEF. Two of them pass a cell with conditional arcs where the
layout tool takes a slower arc than OpenROAD (AO33x2 B1 to Y, 61.6 against
55.2 ps; OA332x2 A1 to Y, 58.8 against 54.1 ps). That was not traced
further; it errs on the safe side.

The flow therefore extracts in a step of its own after the route and after
the ECO (``flow/extract_stage.tcl``, in OpenROAD). The ECO, its SRAM branch
trim and the final reports time on that extraction.

On the new layout, the flow's final slack against the whole run ``full-6``
(``runs/timing_correlation_1.1.txt``):

=================  ==========  ==============  =====  =========  =====  ===========
Check              Flow worst  Sign-off worst  Mean   Mean abs.  Worst  Beyond 5 ps
=================  ==========  ==============  =====  =========  =====  ===========
setup, func at SS  31.8        32.3            -0.6   0.6        -1.1   0
hold, func at FF   3.8         3.7             +0.0   0.0        +0.2   0
=================  ==========  ==============  =====  =========  =====  ===========

No endpoint differs by more than 5 ps, so none needs an explanation.

Estimates before routing
------------------------

``make estimate-error`` (``flow/estimate_error.tcl``) times release 1.0's
final database three ways, on placement estimates, on global-route estimates
and on sign-off's SPEF, and sets the estimates against sign-off over the
worst endpoints by sign-off's slack (run ``estimate_error``, on ``full-4``):

======  =====  ============  =====  =====  =====  =====  =====
Check   Worst  Estimate      Mean   p3     p50    p90    p97
======  =====  ============  =====  =====  =====  =====  =====
setup   300    placement     -10.1  -30.5  -11.2  3.6    18.1
setup   300    global route  -5.8   -24.8  -8.4   9.3    21.4
setup   2000   placement     -11.4  -36.8  -11.3  5.6    18.1
setup   2000   global route  -14.2  -47.7  -12.2  4.2    13.2
hold    300    placement     0.4    -2.7   0.2    1.9    3.0
hold    300    global route  0.6    -2.3   0.3    2.1    3.3
hold    2000   global route  0.7    -2.6   0.4    2.8    4.8
======  =====  ============  =====  =====  =====  =====  =====

Before routing the estimates are pessimistic on average and optimistic in a
tail of about 20 ps, which holds the long wires from the banks to the hub.
Those are the wires that ended release 1.0's repair early. The flow's
setup margins follow from this (``flow/settings.tcl``, and the specification's
Sizes and margins): none of its own before the route, where the layout tool
keeps about 1% of the period; 10 ps on the global routes, half the tail; and
18 ps in the ECO, which times on sign-off's extraction. The hold margin is
3 ps, the 97th percentile at FF.

Setup margin
------------

Each trial was a full flow with 8 threads; ``hold-2`` to ``hold-4`` were also
timed by sign-off's slack check (``signoff run --only slack,electrical``):

=======  ================================  ===========  ==========  ==========  =====
Run      Setup margins and extraction      Setup, SS    Hold, FF    Hold cells  SLVT
=======  ================================  ===========  ==========  ==========  =====
hold-2   10, 20, 18; layout tool's         +23.4 ps     +7.8 ps     4,428       14.6%
hold-3   10, 20, 18; as sign-off's         +43.6 ps     +3.3 ps     1,628       14.7%
hold-4   0, 10, 18; as sign-off's          +32.3 ps     +3.7 ps     512         13.4%
=======  ================================  ===========  ==========  ==========  =====

``hold-2``'s flow read its own final setup at +11.0 ps against sign-off's
+23.4 ps; with the new extraction ``hold-3`` and ``hold-4`` read within
0.5 ps of sign-off. ``hold-4`` keeps 17 ps more than the goal with 1,600
fewer cells than ``hold-3``, and is the flow of commit c0d9e7d.

The response wires from the banks to the hub, which set release 1.0's
margin, now sit at +57 to +60 ps: the repair on the global routes and in
the ECO saw them as sign-off does and drove them. The ten worst endpoints
of ``hold-4`` (+32.3 to +42.6 ps) share one cause. Every one starts at the
``flush_ready`` input, whose constraint leaves 450 ps of the period inside
the block, and ends at a host-port, back-end-port, stream-table or
release-queue register that the flush handshake stalls. Sign-off's report
prints five of these paths, and four of them carry one or two hold cells in
front of the register (the port-input class of ``runs/hold_cells.rst``),
about 25 ps each. Those cells come from the constraints: every input has a
minimum delay of 0 from the mean clock arrival, and these registers are
clocked later than that mean. An earlier clock at the registers would cost
setup what it saves in hold cells; a minimum input delay that chip
integration confirms would remove the cells and their delay. Neither was
made, since these paths are 17 ps above the goal and the input constraints
are part of the interface.
