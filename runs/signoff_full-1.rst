Whole sign-off run full-1
=========================

The first whole sign-off run (``signoff run signoff/roseburg_swc.toml -j 4``,
output folder ``full-1``) read the routed layout of the flow as committed in
bf77b4c, which still had the 60,000 um2 outline of the trial floorplan (hub
strip 63 um). The RTL was that of commit b84ce34, which is the frozen RTL,
and the bench had eleven runs. It took 108 minutes with three times the usual
tool time-outs.

Verdict lines, in the order they were printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 91 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 587 s
    PASS  crossings    8 of 8 items passed, 1069 s
    PASS  equiv        6 of 6 items passed, 1216 s
    PASS  macros       11 of 11 items passed, 1768 s
    PASS  parasitics   3 of 3 items passed, 1792 s
    PASS  electrical   13 of 13 items passed, 1792 s
    PASS  bench        15 of 15 items passed, 1792 s
    PASS  slack        45 of 45 items passed, 1801 s
    PASS  corners      11 of 11 items passed, 1806 s
    PASS  coverage     3 of 3 items passed, 1810 s
    PASS  power        4 of 4 items passed, 2178 s
    PASS  rtl          7 of 7 items passed, 2436 s
    PASS  routing      6 of 6 items passed, 2491 s
    FAIL  ir           0 of 2 items passed, 2919 s
    PASS  gatesim      22 of 22 items passed, 3480 s
    PASS  exceptions   3 of 3 items passed, 5223 s
    PASS  constrained  19 of 19 items passed, 5225 s
    PASS  clocks       16 of 16 items passed, 5225 s
    PASS  sdc          21 of 21 items passed, 5226 s
    FAIL  drc          3 of 6 items passed, 6220 s
    FAIL  mutants      0 of 2 items passed, 6492 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL roseburg_swc (not signed off): 25 passed; failed: mutants, ir, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures: 78,437 synthesized cells, die 82,800 um2, worst setup slack
+19.2 ps and worst hold slack +6.4 ps over both modes and all three corners,
power 163.1 mW on the workload run, wire length 1.04 m.

Excerpts of the failures::

    FAIL  ir  fail drop/VDD: 30.86 % (at most 2.5), 216 mV at sram_clock_buffer_7 (89.424, 336.15)
              fail drop/VSS: 13.208 % (at most 2.5), 92.5 mV at rebuffer16840 (89.424, 336.42)
    FAIL  drc fail rule/M7.W.2: 9 of 'Max. horizontal width of M7 : 640nm' at (119.99, 45.18) ...
              fail rule/V1.S.3: 209 of 'Min. corner-to-corner spacing between two V1 instances ...'
              fail rule/V6.S.1-2-3: 12506 of 'Min. spacing between V6 : 45nm' at (124.98, 45.11) ...
    FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
                   fail control: 55 % (at least 70), 11 of 20 caught
    ERROR record   runs/signoff.csv has no row for roseburg_swc

What followed:

- mutants: the bench gained the run ``+test=queues``; the same draw then
  caught 26 of 30 and 16 of 20 (``mutants-1``, ``--only bench,mutants``), so
  the item is closed.
- ir: see the record ir_grid. Open.
- drc: the V6 markers sit in the grid's via arrays between M6 and M8, which
  need a wider cut pitch; the V1 and M7 markers were not looked at yet. The
  deck ran on 168 of the 840 windows, so other windows may hold more. Open.
- record: the run was not made with ``--record`` because it read the layout
  from before the freeze. Open.

No whole run has been made on the layout of the frozen outline. Its flow
figures are in the record outline_freeze, and CI runs the function groups,
the early constraint check and the layout gate on it.
