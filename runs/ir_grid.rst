Static drop from the bump sites
===============================

Run full-1 read 30.9% drop on VDD and 13.2% on VSS against the 2.5% limit,
with 163 mW of workload power and the feed points at the bump sites (23 on
VDD, 21 on VSS, one bump per rail every 50 um). The whole die drops by 70 to
80 mV even next to a bump, and the top of the west arm by over 200 mV::

    drop on VDD in mV, 30 um bins, west arm on the left, bottom row first
     330   205   205   216   215
     240   194   197   202   205
     180   111   113   120   121
     150   106   106   112   116   100    98    98    94
      60    93    93    96    92    88    86    89    87
       0    73    73    72    73    76    79    79    77

A drop everywhere points at the grid, not at a hot spot. The grid joins M6
straps to the M8 mesh directly, and both layers run horizontally, so they
meet only where a strap of one lies over a strap of the other. M8 and M9 are
1.6 um wide at a 25 um pitch, and M9 (0.4 ohm a square) carries each bump's
current from a single 1.6 um feed point.

Two trials on the frozen outline, each through routing on 8 threads:

==========================================  =========  ========  ===========  ============
Grid                                        VDD drop   VSS drop  Router       SRAM clock
                                                                 markers      lead
==========================================  =========  ========  ===========  ============
as committed (full-1, earlier outline)      30.9%      13.2%     0            55 to 99 ps
M8/M9 2.0 um wide at a 5 um pitch           not run    not run   230          not run
M7 straps 0.544 um at 25 um joining M6-M8   13.0%      7.4%      0            66 to 107 ps
==========================================  =========  ========  ===========  ============

The dense mesh took too many M7 tracks through its M6 to M8 via stacks, and
the route did not close. The M7 straps closed the route with +9.2 ps setup at
SS and +3.9 ps hold at FF and more than halved the drop, but bank 3's SRAM
clock pins then led its registers by 105 to 107 ps, outside the 50 to 100 ps
window that the own clock check holds, so the change was not taken into the
flow yet. Both trials used one feed point per bump; points on every strap
under a bump's pad, a finer M7 pitch over the west arm and a clock-tree aim
that follows the new placement are the next steps. The item stays open.
