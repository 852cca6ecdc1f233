Setup margin with spare cells: where the 13.9 ps went
=====================================================

Question
--------

Sign-off's worst setup slack at SS (functional mode) fell from +16.3 ps on the
layout of commit c682087 (run ``full-3``) to +2.4 ps on the layout with spare
cells of commit 5d6794e (run ``full-4``), while the flow's own final report
moved only from +11.5 to +9.9 ps. This record traces the new worst path.

What was run and read
---------------------

- The first clock-group path of ``timing/func/SS/setup.rpt`` of the sign-off
  runs ``full-3`` and ``full-4``.
- ``make trace-path TRACE_ENDPOINT='g_bank[6].u_bank.rsp[27]$$_DFF_P_/D'`` on
  the final database of each layout (``FLOW_DIR`` set to the older layout's
  flow folder for c682087): the flow's timer, its extraction (``eco.spef``),
  functional mode at the slow corner. ``flow/trace_path.tcl`` fails when the
  endpoint names no single pin (tried with ``no_such_pin/D``: exit 1).
- The placement of the path's last cells in both final DEFs.

Nothing else was compared; the other endpoints within 10 ps of the worst were
not traced one by one.

The path
--------

``full-4``'s worst path starts at bank 6's high-way macro and ends at bank 6's
response register ``rsp[27]``, which sits by the hub at y = 107.5 um, while
the bank's response selection sits by the bank. The slack of that one
endpoint, in ps:

=========================================  ==========  ==========
Figure                                      c682087     5d6794e
=========================================  ==========  ==========
flow's timer, slack                         +81.1       +22.0
sign-off, slack                             (not worst) +2.4
macro clock pin arrival, flow               295.1       281.6
macro clock pin to last selection gate      694.3       694.4
last selection gate to register (flow)      111.3       192.3
last selection gate, y (um)                 208.4       254.6
wire length to the register, about (um)     96          147
cells on that wire                          BUFx3 (L)   INVx2 (L), INVx3 (L)
gate before the register                    OA21x2 (L)  OA21x2 (R)
=========================================  ==========  ==========

The logic from the macro to the last selection gate (``_131660_``, AO221) is
as fast as before (694.3 against 694.4 ps). The loss is on the wire from that
gate to the register: the placer put the gate 46 um nearer the bank than
before, so the wire grew from about 96 to 147 um, repair drove it with two
inverters in place of one buffer, and the gate in front of the register is
regular-Vt where it was low-Vt. The flow's timer saw that wire take 81 ps
more, and since the path kept +22.0 ps in its view, repair had no reason to
improve it.

Sign-off puts the same path 19.6 ps lower than the flow: 13.7 ps on the two
inverters and the gate at the wire's far end (the slew there is 123 ps in
sign-off and 108 ps in the flow, so sign-off's extraction gives the long wire
more resistance), and 7.9 ps on the macro's clock arrival through
``sram_clock_buffer_6`` (289.5 against 281.6 ps).

Cause
-----

The margin fell because one long bank-to-hub wire (bank 6's response
selection to its response register) came out 51 um longer and more weakly
driven in the new placement, and the flow's timer reads such long wires about
20 ps more optimistically than sign-off does, so its repair stopped at +22 ps
in its own view. A spare cluster now stands in the hub strip at about
(27, 198) um, near where the selection gate was placed before; whether it
pushed the gate away was not tested.

What would close it, not done here: a setup margin in the flow's repair that
covers the flow-to-sign-off gap on long wires (about 20 ps), or a placement
rule that keeps the response selection of each bank beside its response
registers. Either changes the layout and needs a new whole sign-off run; the
layout signed off keeps +2.4 ps.
