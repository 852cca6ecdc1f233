Bank count and cell count at the first synthesis
================================================

Bank count is the block's sizing parameter (8 planned, 4 to 8 accepted). The
first synthesis of the complete RTL at eight banks gave 82,828 cells with 24
macros, against the specification's estimate of about 82,000 cells and 24
macros. Eight banks therefore come nearest the requirements' size, and the
parameter stays at 8 (``NUM_BANKS`` in ``rtl/swc_pkg.sv``). Four banks would
halve the macros to 12 and the bank logic with them.

Later RTL revisions moved the count a little (shared statistics incrementers
saved about 2,000 cells):

=====================================  ==========  =========  ========
Synthesis                              Cells       Flops      Area um2
=====================================  ==========  =========  ========
first complete RTL, 8 banks            82,828      --         --
RTL at freeze, 8 banks                 78,461      20,946     37,019
=====================================  ==========  =========  ========

The area includes the 24 macros (25,281 um2). The sign-off run of the routed
layout counts 78,125 synthesized cells against the locked ceiling of 164,000
(run ``full-1``, item size).
