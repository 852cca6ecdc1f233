Static drop from the bump sites
===============================

Run full-1 read 30.9% drop on VDD and 13.2% on VSS against the 2.5% limit,
with 163 mW of workload power and one feed point per bump (23 on VDD, 21 on
VSS). The whole die dropped by 70 to 80 mV even next to a bump, and the top of
the west arm by over 200 mV::

    drop on VDD in mV, 30 um bins, west arm on the left, bottom row first
     330   205   205   216   215
     240   194   197   202   205
     180   111   113   120   121
     150   106   106   112   116   100    98    98    94
      60    93    93    96    92    88    86    89    87
       0    73    73    72    73    76    79    79    77

A drop everywhere points at the grid. The M6 straps joined the M8 mesh
directly, and both run horizontally, so they met only where one lay over the
other. The mesh was 1.6 um wide at a 25 um pitch, and each bump fed M9 at one
point.

The power check of a sign-off run showed where the current goes: the macros'
Liberty views draw 141 mW of the 162 mW, through their M4 supply pins. That
current climbs M5 and M6 over the macro and has to reach M7 before it can
spread, so the M7 pitch over the macros sets most of the local drop.

Trials
------

Each trial rebuilt the grid on a copy of the routed layout of commit 9add2f0
and solved the drop with OpenROAD's analyze_power_grid, with the sign-off
check's layer resistances and its per-instance powers of one power run
(162.4 mW). The first row is the sign-off check itself on the same copy.
M7 and the mesh pitches are for one VDD and one VSS strap.

=====  ========  ==========  =============  =====  =====
Trial  M7 pitch  Mesh        Bump origin    VDD    VSS
=====  ========  ==========  =============  =====  =====
check  25 um     2 um, 10    (25, 25)       2.93%  3.09%
A      25 um     2 um, 10    (15, 20)       2.58%  2.65%
B      10 um     2 um, 10    (25, 25)       2.28%  2.84%
C      10 um     2 um, 10    (15, 20)       2.42%  2.28%
D      10 um     2 um, 10    (25, 20)       2.27%  2.29%
K      12.5 um   2 um, 10    (25, 20)       2.28%  2.37%
I      5 um      2 um, 10    (25, 20)       2.05%  2.14%
=====  ========  ==========  =============  =====  =====

The bump origin decides how far the top of the west arm and its east edge
lie from a bump of each rail. With VDD at (25, 20) both rails get seven rows
and two columns over the arm. After that the worst cells were those beside
a macro, whose M5 straps also carry the macro's current, and a finer M7 pitch
was the step that helped there. Mesh pitches of 6 and 8 um were tried too,
but pdngen dropped some of those straps, and the runs did not solve.

The flow took trial I, with M2 rails over the M1 rails as well. A flow run at
8 threads with M7 at 5 um routed with no router marker, +9.2 ps setup at SS
and +5.6 ps hold at FF, so the straps cost the signal routing little.

The sign-off figure of the committed flow is in runs/signoff_full-2.rst.
