Hand-off views and their read-back
==================================

The hand-off views of the layout that sign-off run full-3 judged (the flow of
commit c682087) were built and read back in fresh timing sessions, as chip
integration would. The layout was a copy of ``build/flow`` and
``build/platform`` in a build folder of its own, taken before the flow moved
on, and the run was::

    make handoff handoff-readback BUILD=<copy> THREADS=4 SIGNOFF_RUN=build/signoff/full-3 \
        -o <copy>/flow/final.def -o <copy>/flow/final.gds -o <copy>/platform/asap7/memories.txt

The copy's final DEF has the hash that full-3 records for its layout, and the
comparison checks that before it reads a figure. The run took 86 minutes.
The netlist bench took 63 of them to build and 7.5 to run, the read-back 5.

Read-back
---------

The netlist was read with its SPEF and the functional SDC in OpenSTA, one
session a corner. The block was read as a macro from its LEF and Liberty in
OpenROAD, in a wrapper of one instance, with the same SDC. The model hides
the registers whose clock pins the SDC names as reference pins, so the
wrapper's budgets take the clock arrival at those pins from the netlist
read-back, the late one for ``-max`` and the early one for ``-min``. The four
SDC lines on the memories' derates have no object in the wrapper and were
left out. The figures leave out the clocks and the two asynchronous resets,
whose paths set_max_delay bounds. Slack in ps, functional mode:

======  ======================  ========  =======  ====  =====  ====  ======
Corner  Figure                  Sign-off  Netlist  Diff  Model  Diff  Result
======  ======================  ========  =======  ====  =====  ====  ======
SS      port to register setup  19.1      18.3     -0.8  18.4   -0.7  agrees
SS      register to port setup  97.6      98.4     +0.8  97.8   +0.2  agrees
SS      port to register hold   47.2      46.8     -0.3  45.1   -2.0  agrees
SS      register to port hold   129.9     130.9    +1.0  130.8  +1.0  agrees
FF      port to register setup  195.0     195.1    +0.1  194.9  +0.0  agrees
FF      register to port setup  291.7     291.6    -0.1  291.4  -0.2  agrees
FF      port to register hold   15.6      15.6     +0.0  15.2   -0.4  agrees
FF      register to port hold   61.0      61.0     +0.0  60.9   -0.1  agrees
SS      SPEF                                                          same
FF      SPEF                                                          same
        database                                                      same
======  ======================  ========  =======  ====  =====  ====  ======

Every figure agrees within 5 ps. The netlist finds sign-off's worst path at
every figure, for example ``be_req_data[7]`` into
``u_back_end_port.main_place[1]`` for the setup at SS, and the model at all
but one. At SS the netlist reads 0.8 ps less on the inputs and 0.8 ps more
on the outputs than sign-off. The hand-off SDC names one reference pin for
both corners (``g_bank[7].u_bank.rsp[43]``), while sign-off picks the pin
nearest the mean arrival at each corner
(``g_bank[1].u_bank.g_entry[2].image_q[183]`` at SS), and every budget moves
with that pin's late arrival. The model's worst input hold at SS ends at
``host_req_valid`` (45.1 ps), where the flat timing has ``csr_req`` (47.2),
because in the model the input buffer drives a lumped pin load rather than
the routed port net. The SPEF equals sign-off's line for line apart from the
date, and the database holds the DEF's 514,247 cells, 463 pins and 103,054
nets. The read-back was run once more after the scripts' comments were
reworded and gave the same table.

The models' setup and hold arcs already hold the block's derates, and their
clock-to-output arcs hold none. Read with the 5% derates of the SDC, both
kinds land on the flat figures. Without any derate the model gave 36.2 ps of
port-to-register setup at SS, and the netlist 67.5 ps, so a top must keep
the derates on the model.

The arrivals that the wrapper took were these (ps, early and late):

=========  ================  ================
Clock      SS                FF
=========  ================  ================
clk        311.48, 365.86    195.59, 227.27
reg_clk    133.80, 156.09    85.41, 98.66
=========  ================  ================

What changed in the views
-------------------------

==============  ===========================================  ===========================================
View            Before                                       After
==============  ===========================================  ===========================================
SPEF            the ECO stage's own extraction               sign-off's extraction, the same file
LEF             blocked over the bounding box, notch         blocked over the L only
                included
GDS             memories placed but not defined              memories as empty cells
database        none                                         the final DEF read into OpenROAD, as the
                                                             layout tool's own has a schema that
                                                             OpenROAD cannot read
SDC             ``set_driving_cell`` named the SS library    the cell alone
netlist run     none                                         passes, same figures as the RTL
==============  ===========================================  ===========================================

The abstract's own check reads, on the cut LEF::

    handoff_check_lef: west          246 pins on M4
    handoff_check_lef: south         197 pins on M5
    handoff_check_lef: notch-west      2 pins on M4
    handoff_check_lef: notch-south    16 pins on M5
    handoff_check_lef: 40 obstructions, 0 in the notch (120.0, 164.0, 240.0, 354.0)

Each new check was seen to fail on a bad input:

=====================================  ===================================================
Bad input                              What the check said
=====================================  ===================================================
abstract blocked over the box          handoff_check_lef: 20 obstructions, 20 in the notch
final GDS as the flow writes it        handoff_check_gds: fakeram7_256x32 and
                                       fakeram_256x128 placed but not defined
the layout tool's own database         incompatible database schema revision 0.139 > 0.129
fast model bound to the slow cells     handoff_compare: 4 misses at FF, register-to-port
                                       setup -34.1 ps against 291.7 ps
=====================================  ===================================================

The abstract written without blocking every occupied layer also put 214
blockages into the notch, so ``scripts/handoff_lef.py`` cuts the blocked one
back to the two rectangles of the L. The fast model of the last row was
written in a session that read the fast cells and then the slow ones, which
bound the slow ones. It gave 556 ps from ``clk`` to ``be_req_ready`` instead
of 310 ps.

Two steps failed on the way. The first FF read-back of the netlist stopped
on ``set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``,
because the SDC writer names the library of the first corner loaded. The
first netlist run of the workload failed with 10 errors from edge 3913 on
(flush entries offered with the wrong owner). The kit's flop models change
their outputs in the same time step as the clock, so a register a few
buffers further down the clock tree took its neighbour's new value. A test
of two flops, one behind three buffers, showed the same. A 10 ps
clock-to-output delay on the flops of the generated models removed it, at
the price of a build three times as long (63 minutes against 21).

Latency
-------

The workload run gave the same figures on the RTL bench and on the final
netlist, and those of sign-off's bench in full-3. ``latency.txt`` names the
commit of the checkout at the time of the run (57d184b) and the hash of the
final DEF.

==================================  =====  =======
Figure                              RTL    Netlist
==================================  =====  =======
lookup_cycles                       5      5
dual_issue_ops_per_cycle            2.000  2.000
same_set_ops_per_cycle              1.000  1.000
alternating_bank_ops_per_cycle      2.000  2.000
queue_bound_ops_per_cycle           1.030  1.030
cycles                              5324   5324
==================================  =====  =======

Not checked
-----------

Only the functional mode was compared. The shift constraints were written
but neither read back nor timed against sign-off. The model leaves out
exceptions that name ``-through`` or ``-to``, such as the bounds from
``rst_n`` to the ready and valid outputs, so those paths are judged only in
the flat netlist. The GDS was not run through DRC or LVS here, and the
memories in it are empty cells. The abstract's pins were checked against the
layout, but no router at a top has reached them yet. The netlist ran one
seed of random start values.

The views of release 1.0, on the layout with spare cells, were read back the
same way, and their table is in ``runs/release-1.0.rst``.
