Resets bounded as asynchronous inputs
=====================================

Up to the last placement record the four reset-gated outputs failed by 32 to 40 ps at the
slow corner. The resets carried a 360 ps input budget on ``clk`` like a data input, and with
the 450 ps output budget only 63 ps were left for the input buffer, the gate and the output
buffer::

    360.0  360.0 v input external delay
     25.5  388.6 v input13177/Y (BUFx3_ASAP7_75t_SL)
     21.0  433.8 v _089462_/Y (AND2x2_ASAP7_75t_SL)
     28.6  462.4 v output13194/Y (BUFx2_ASAP7_75t_SL)
           -39.7   slack (VIOLATED)

The resets are asynchronous, so the functional constraints now bound every path from them
with ``set_max_delay -ignore_clock_latency`` and take off their hold checks. The input delay
of each reset is 0 on the bare clock. With ``at_mean_arrival`` it got the tree's reference
pin, whose latency (339 ps in a trial after the clock tree) landed in every bound, since
``-ignore_clock_latency`` does not remove an input delay's reference latency. The timer also
subtracts an output's own output delay from a bound that ends there, so each bound to an
output is that output's budget plus 300 ps inside the block. Every other path of a reset
gets one period of its own clock.

The first trial missed ``rst_n`` to ``csr_ack``, which the RTL gates with both resets since
its last revision: the catch-all 900 ps bound left nothing after the 4.5 ns output budget.
That output now has its own bound of 4.8 ns from either reset.

=====================================  ===================  ===================
Path (slow corner)                     Before               After, routed
=====================================  ===================  ===================
``rst_n`` to the four gated outputs    -32 to -40 ps        +84 to +182 ps
``rst_n`` to clock gate enables        -106.1 ps            met by over 700 ps
WNS of the placement                   -39.7 ps             +30.5 ps
=====================================  ===================  ===================

The "before" figures of the first row are from the last placement record, the clock gate
row from a trial clock tree on that placement. On the routed layout the gated outputs
follow ``rst_n`` by 118 ps (``be_req_ready``) to 216 ps (``release_valid``, at the notch
corner), and ``csr_ack`` follows ``reg_rst_n`` by 88 ps, against the 300 ps bound. The early sign-off run
(``--early build/flow/place.def``) passed sdc, constrained and exceptions with these
constraints, once with the reference-pin form and again with the final one. The whole
sign-off run, which alone judges what a port delay counts from, has not been run on them.
