Whole sign-off run full-3
=========================

With the three rows that run full-2 showed to be met taken out of
``signoff/pending``, the same layout was run again in whole
(``signoff run signoff/roseburg_swc.toml -j 4``, output folder ``full-3``),
without --record, so that the record check compared every figure with
``runs/signoff.csv``. The layout is that of the flow of commit c682087, and
a clean checkout of commit d41b2ac rebuilt a final DEF identical to it in the
continuous-integration script. The run took 130 minutes, part of it beside
that script.

Verdict lines, notes left out::

    PASS  ir           2 of 2 items passed, 3666 s
    PASS  routing      6 of 6 items passed, 4457 s
    PASS  gatesim      24 of 24 items passed, 5525 s
    PASS  clocks       16 of 16 items passed, 5672 s
    PASS  drc          3 of 3 items passed, 7646 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7805 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS roseburg_swc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 22 checks passed as in full-2. The own scripts passed on the same
layout in the continuous-integration run: scan shift through all 16 chains,
the four-state reset run, SLVT share (9.6%), clock arrival (SRAM leads 59.0
to 95.2 ps) and the floorplan, withdrawn-macro and feed-point checks.

What the run does not cover: DRC ran on a fifth of the windows, LVS traced
metal and vias to the pins without extracting devices, the SRAMs' timing and
power views are typical only, and four compare points of the rtl check rest
on random cycles. Eight mutants survive the bench (four of 30 over all
modules, four of 20 in control logic), within the bars, and have no test of
their own that kills them yet.
