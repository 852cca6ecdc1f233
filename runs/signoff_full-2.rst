Whole sign-off run full-2
=========================

The second whole sign-off run (``signoff run signoff/roseburg_swc.toml -j 4
--record``, output folder ``full-2``) read the routed layout of the flow of
commit c682087 on the frozen outline, built at 8 threads from the frozen RTL
of commit b84ce34. It took 117 minutes. Every check that judges the design
passed. The three that failed were the open-item rows for the static drop,
DRC and the record, under which nothing failed any more, so the rows were
taken out of ``signoff/pending``. The record was written to
``runs/signoff.csv``.

Verdict lines, notes left out::

    PASS  size         2 of 2 items passed, 86 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  crossings    8 of 8 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  lvs          7 of 7 items passed, 667 s
    PASS  coverage     3 of 3 items passed, 1441 s
    PASS  power        4 of 4 items passed, 2155 s
    PASS  macros       11 of 11 items passed, 2158 s
    PASS  rtl          7 of 7 items passed, 2207 s
    PASS  electrical   13 of 13 items passed, 2208 s
    PASS  parasitics   3 of 3 items passed, 2210 s
    PASS  slack        45 of 45 items passed, 2216 s
    PASS  corners      11 of 11 items passed, 2217 s
    PASS  bench        16 of 16 items passed, 2392 s
    FAIL  ir           2 of 3 items passed, 2659 s
            fail pending/*: nothing fails under the pending row roseburg_swc:ir: remove the row
    PASS  routing      6 of 6 items passed, 3592 s
    PASS  gatesim      24 of 24 items passed, 3809 s
    PASS  exceptions   3 of 3 items passed, 5169 s
    PASS  constrained  19 of 19 items passed, 5170 s
    PASS  clocks       16 of 16 items passed, 5170 s
    PASS  sdc          21 of 21 items passed, 5171 s
    FAIL  drc          3 of 4 items passed, 6881 s
            fail pending/*: nothing fails under the pending row roseburg_swc:drc: remove the row
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
            note: 238780 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 7016 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row roseburg_swc:record: remove the row
    SIGNOFF FAIL roseburg_swc (not signed off): 26 passed; failed: ir, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack of each mode and corner, from the timing reports:

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +16.3 ps    +25.8 ps
func   FF      +182.5 ps   +10.9 ps
shift  SS      +1525.6 ps  +25.8 ps
shift  FF      +1715.1 ps  +10.9 ps
=====  ======  ==========  =========

The static drop was 1.44% on VDD (10.1 mV) and 1.55% on VSS (10.9 mV),
against 2.5%, with 162.8 mW of workload power fed from 23 VDD and 20 VSS bumps.
Run full-1 had read 30.9% and 13.2% with the earlier grid
(runs/ir_grid.rst). The DRC markers of full-1 in rules that stock blocks
don't break (V6 spacing in the grid's via arrays, V1 corner spacing and M7
width) are gone: the grid's V6 and V7 arrays have a wider cut pitch, the M2
rails cap the rails' V1 cuts, and the M6 to M8 via stacks that drew the wide
M7 shapes were replaced by M7 straps.

The mutant draw left four survivors of 30 over all modules and four of 20 in
control logic, which is within the bars of 85% and 70%. What was not checked:
the deck ran on 173 of 864 windows; the SRAMs' timing and power views are
typical only; LVS traced metal to pins and extracted no device; four of
65,653 compare points of the rtl check rest on random cycles.

The confirming run with the rows taken out, which printed SIGNOFF PASS, is in
runs/signoff_full-3.rst.
