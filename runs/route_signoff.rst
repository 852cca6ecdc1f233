Routed layout against sign-off's slack, electrical and clock checks
===================================================================

The first routed, filled and merged layout (78,461 synthesized cells) went through
sign-off's slack and electrical checks on its own extraction. Slack passed at every
mode and corner. The electrical check failed on one net of the ``scan_en`` buffer tree::

    FAIL  electrical   11 of 13 items passed, 889 s
            fail slew/func/SS: 11 pins over; worst rebuffer17051/A 0.3412 ns (at most 0.32), rebuffer17059/A 0.341 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 892 s

``rebuffer997``, an INVx1 in the tree under ``scan_en``, drove ten inverters over a long
wire. ``scan_en`` and ``test_mode`` are held constant by case analysis in both modes, so
the flow's timer gave that net no slew at all (0.0 ps at ``rebuffer997/Y``) and neither
repair nor the ECO's check saw it. Sign-off holds every net to the Liberty limit. The
route and ECO stages now run ``repair_design`` (with a 10% slew margin) and the ECO's
electrical check with the case analysis of those two ports lifted. In a trial on the same
layout with sign-off's parasitics that resized three cells and brought the net to 123 ps.

The second column below is the same flow from a clean build (platform copy and synthesis
included), with that change.

===================================  ===============  ===============
Figure                               First layout     Clean build
===================================  ===============  ===============
Setup, func, slow (sign-off)         +77.6 ps         +70.5 ps
Hold, func, fast (sign-off)          +6.8 ps          +6.4 ps
Setup, shift, slow (sign-off)        +5.74 ns         +5.75 ns
Hold, shift, fast (sign-off)         +12.1 ps         +12.2 ps
Slew violations (sign-off)           11 pins          0
Setup, func, slow (flow, extracted)  +34.3 ps         +11.4 ps
Hold, fast (flow, extracted)         +7.5 ps          +7.7 ps
Router violations, overflow          0, 0             0, 0
Cells (no taps, fill), area          95,529, 40,704   95,474, 40,737
SLVT share                           8.4%             3.8%
===================================  ===============  ===============

Areas are in um2 and include the 25,281 um2 of SRAMs. The worst setup path at sign-off is
now a bounded reset path, ``rst_n`` to ``release_valid`` (229.5 ps from the pin against
300 ps), and the worst register path has more slack. The worst hold path runs between two
write-back entries of bank 5 (``g_entry[1].image_q[90]`` to ``g_entry[3].image_q[35]``),
+6.4 ps at the fast corner. The flow's own extraction is the more pessimistic on setup: its
worst path, ``flush_ready`` to ``u_back_end_port.main_word[37]`` at +11.4 ps, does not come
near the top of sign-off's list. On hold the two agree within 1.5 ps.

The ECO stage found nothing to repair on the clean build and left the routed database as
it was. Its repair branch was run once on a copy with the trigger forced: it rerouted the
changed nets with no router violations and raised fast-corner hold from +7.5 to +12.0 ps.
The clocks check did not finish on either layout: its step after slack and electrical
was still running after 40 minutes each time, and the runs were stopped. The flow's own
reading puts every ``clk`` register on a port path within 16 ps of the mean arrival at the
slow corner, and the tree builder reports at most 46.8 ps of clock slew at the slow
corner, but sign-off's figures for both are missing. Not run on this layout: sign-off's
routing, antenna, grid, IR drop, DRC and LVS checks, and equivalence of the routed netlist.
