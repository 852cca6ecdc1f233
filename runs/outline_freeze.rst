Outline set at RTL freeze
=========================

The RTL was frozen once the bench passed every run and the routed layout met
timing. The frozen synthesis has 78,461 cells (20,946 flops) and 37,019 um2
with the 24 macros. Every flop but the six reset synchronizer flops becomes a
1.35 um scan flop in place of a 1.08 um plain one, which adds 20,940 x 0.0729
= 1,527 um2, so the frozen area with scan is 38,545 um2. A starting
utilization of 62% asks for an L of 62,170 um2. The tiles keep their packing
and only the hub strip grows, from 63 to 72 um (derivation in the
specification, Floorplan).

The floorplan-only run on the new outline (``make floorplan-check``)::

    check_placement: clean
    global route of 4689 macro nets: no overflow
    power grid: VDD and VSS each in one piece
    floorplan: L area 62160 um2, cells and macros 37666 um2, utilization 60.6%

The 60.6% counts the synthesized cells, port buffers and taps before the scan
swap, so it sits below the 62% of the derivation, which counts scan flops.

The first route of the new outline left two router markers, both
``RightWayOnGridOnly`` on the release handshake pins at the notch corner,
which had moved from 155 to 164 um and taken the pins off the M4 tracks. The
pin script now computes their position from the track pitch, and the next
route had none.

===================================  ===============  ===============
Figure                               Outline 60,000   Outline 62,160
===================================  ===============  ===============
Bounding box, um                     240 x 345        240 x 354
Bounding box area, um2               82,800           84,960
Placed WNS at SS, ps                 +30.5            +26.3
Routed setup at SS (flow), ps        +11.4            +7.6
Routed hold at FF (flow), ps         +7.7             +5.5
Router markers                       0                0
Cells after routing                  95,474           97,613
Cell and macro area, um2             40,737           40,871
===================================  ===============  ===============

The figures are the flow's own timing on its extraction at the slow and fast
corners. The whole sign-off run ``full-1`` was made on the 60,000 um2 outline
before the freeze; no whole run has been made on the frozen outline yet.
