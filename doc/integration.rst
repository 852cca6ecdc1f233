Roseburg-SWC integration notes
==============================

Roseburg-SWC sits between three neighbors. The NVMe command processor looks
pages up on the host port and moves sector data in and out of the buffer
manager's slots. The flash back end looks pages up on the back-end port, takes
dirty pages from the flush port and programs them. The buffer manager owns the
slots and takes freed ones back from the release port. The engine itself
does not touch sector data, so the three neighbors and the engine must agree
on when a slot may be read, written or given out again. Each port and word
is specified in Roseburg-SWC interface.

Slot ordering
-------------

A response names the slot that holds a page, and the sector data moves only
after that response. Three rules keep the data and the slot together:

1. The command processor writes sector data, or reads it, only after it has
   sampled the response, and only in the slot that the response names.
2. The buffer manager takes a lock on that slot when it sees a WRITE or
   READ_CHECK response that names it. It completes the command processor's
   access ahead of any later back-end read of the slot and ahead of giving
   the slot out again.
3. The engine names a slot on the flush port or the release port no earlier
   than 4 cycles after the response that named it.

Here is the case these rules cover. WRITE P misses and is answered ``ALLOC``
with slot S at edge E. WRITE Q, issued one cycle after WRITE P on the same
bank, picks P as its victim and pushes a hand-over entry for S. Without the
rules the back end could take that entry and read S before the command
processor has written the new sectors. With them the entry is not offered
before edge E+4, and the lock on S, taken at E, holds the back end off until
the write is done. A lock that takes effect within four cycles of the
response is therefore always in place before the slot can come back.

The command processor also keeps to the response status. On ``BYPASS`` it
sends the sectors straight to flash. On ``QUEUED`` it writes them into the
slot of the queued entry. When ``spare_taken`` is 0 the spare slot stays with
the command processor.

A bypassed write must reach flash ahead of any later flush entry of the same
page. The command processor therefore completes the flash write of a
``BYPASS`` before it sends another WRITE of that page, because a later WRITE
can allocate and its data can leave on the flush port before a slow bypass
transfer lands.

Back end
--------

The back end must do the following:

- Program the sectors in the mask of each flush entry, reading them from the
  slot that the entry names.
- For an entry with ``hand_over`` set, free the slot in the buffer manager
  once it has programmed the data and all earlier entries that name the same
  slot. An entry with an empty mask only hands the slot over.
- For an entry with ``hand_over`` clear, read the sectors and then send
  INVALIDATE for the page, with an empty mask if no sector is to be dropped.
  Until then the engine does not release the slot. Send it only after every
  FLUSH entry of the page that the back end has taken has been read.
- Treat ``BUSY`` as "try again later". INVALIDATE answers ``BUSY`` while an
  entry of the page is still queued, and succeeds once the back end has taken
  it.
- Drive ``flush_ready`` without waiting for any response of the back-end
  port.

The last rule avoids a deadlock. A back-end request whose page matches the
offered flush entry is held at issue until that entry is taken. If
``flush_ready`` waited for the response to that request, neither would move.

Resets
------

The block has two resets, ``rst_n`` for the core on ``clk`` and ``reg_rst_n``
for the register front end on ``reg_clk``. Each is asserted asynchronously,
gates the ready and valid outputs of its domain at once and is released
through a two-flop synchronizer of its own. The register side sees ``rst_n``
through a third synchronizer, on ``reg_clk``. Either reset may be asserted
alone and at any time, and the two need no order between them. At power-up,
``reg_clk`` must give at least two rising edges while ``rst_n`` is low,
because the register side's flops clear only on ``reg_clk`` edges. After that,
``reg_clk`` may stop between accesses.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it does
     - What the chip sees
   * - ``rst_n`` alone
     - Clears the whole core: ways, queues, configuration and counters. The
       register side restarts its handshake, and ``csr_ack`` stays low from
       the assertion until the access has been performed again after the
       sweep, even where ``reg_clk`` stops meanwhile.
     - No transfer completes at the edge on which the reset arrives. After
       release the banks sweep all 256 sets. A register access in progress
       waits without ``csr_ack`` and is performed after the sweep.
   * - ``reg_rst_n`` alone
     - Clears only the register front end and drops ``csr_ack``. The cache,
       the queues and the configuration are not touched.
     - An access that the core had already taken completes in the core. The
       requester must start it again after the reset ends.

The bench covers both cases: ``+test=reset_core`` asserts ``rst_n`` on a
handshake of every port and on an acknowledge, and ``+test=reset_register``
asserts ``reg_rst_n`` on a core handshake and on an acknowledge with traffic
running. ``+test=register_sweep`` moves each reset over 20 offsets of a read
and a write, and ``+test=reset_ack`` asserts each reset just after ``csr_ack``
rises, for widths shorter than a ``reg_clk`` period and with ``reg_clk``
stopped.

Because ``rst_n`` clears the cache contents, dirty data still in a way is
lost, and the slots held by ways are not released. The system must bring the
cache to rest before it resets the core:

1. Stop host writes.
2. FLUSH all dirty pages, and let the back end take and program all flush
   entries. ``STATUS`` shows both queues empty once the entries are taken.
3. Assert ``rst_n``, with ``clk`` running, because the flops behind the
   reset synchronizer clear on clock edges.
4. Release ``rst_n``. The banks then sweep all 256 sets, which takes 256
   cycles after the synchronizer (about 232 ns at 900 ps). Until the sweep
   is done the request ready outputs stay low, nothing is offered on the flush
   or release port, and a register access waits. ``STATUS`` bit 0 reads 1
   once the sweep is done.

After a core reset the buffer manager must take back the slots that the ways
and both queues held, offered entries included, because none of them will
come back. Slots that the
back end took with hand-over entries are still the back end's to free.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The requester drives ``csr_addr``, ``csr_we`` and ``csr_wdata`` and raises
   ``csr_req``.
2. The engine performs the access in the core and raises ``csr_ack``, with
   ``csr_rdata`` valid for a read.
3. The requester drops ``csr_req``.
4. The engine drops ``csr_ack``, and the next access may start.

The requester holds address, data and ``csr_we`` stable from step 1 until
``csr_ack`` rises. Both clocks must run for an access to complete, because
the request and the acknowledge are synchronized into the other domain. The
time that one access takes is derived in the specification, section Sizes and
margins.

Clocks and port timing
----------------------

``clk`` and ``reg_clk`` are asynchronous to each other, and only the
register port crosses between them, through its handshake. Setup is closed
at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners,
with 5% OCV early and late. The memory macros take 10% instead, because their
views are typical-only.

===========  ======  ======  =================  ================
Clock        func    shift   Setup uncertainty  Hold uncertainty
===========  ======  ======  =================  ================
``clk``      900 ps  10 ns   27 ps              8 ps
``reg_clk``  10 ns   10 ns   27 ps              8 ps
===========  ======  ======  =================  ================

Each interface has an input and output delay budget outside the block. The
budgets count from the mean clock arrival at the block's registers, so the
block's own clock insertion delay is not part of them, and the timing model of
the hand-off carries it. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and
every output sees 5 fF. The table gives the functional mode, and the locked
sign-off limits hold the same figures. In shift mode every port is budgeted
at 40% of its 10 ns clock.

=========================================  ==========  ======================
Ports                                      Clock       Input and output delay
=========================================  ==========  ======================
``host_*``                                 clk         360 ps
``be_*``, ``flush_*``                      clk         450 ps
``release_*``                              clk         320 ps
``csr_*``                                  reg_clk     4.5 ns
``scan_in[14:0]``, ``scan_out[14:0]``      clk         360 ps
``scan_in[15]``, ``scan_out[15]``          reg_clk     4 ns
``scan_en``, ``test_mode``                 both        360 ps and 4 ns
=========================================  ==========  ======================

The resets have no budget against a clock edge. Their paths are bounded from
the pin instead, and a bound to an output includes that output's own budget,
so 300 ps of it lies inside the block:

=========================  ==============================================  =======
From                       To                                              Bound
=========================  ==============================================  =======
``rst_n``                  ``be_req_ready``, ``be_rsp_valid``,             750 ps
                           ``flush_valid``
``rst_n``                  ``host_req_ready``, ``host_rsp_valid``          660 ps
``rst_n``                  ``release_valid``                               620 ps
``rst_n``, ``reg_rst_n``   ``csr_ack``                                     4.8 ns
``rst_n``                  every other register, clock gate and SRAM       900 ps
``reg_rst_n``              every other register                            10 ns
=========================  ==============================================  =======

The last two rows give one period of the reset's own clock, so the second
edge after an assertion finds the whole domain in reset.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``reg_clk``, and ``scan_in[i]`` and ``scan_out[i]`` belong to
chain ``i``. Every flop is on a chain except the six reset synchronizer flops.
In the layout of the flow of commit 5d6794e the chains hold:

=======  ===========  ==============  ==================================
Chain    Clock        Flops           Ports
=======  ===========  ==============  ==================================
0 to 14  ``clk``      1,399 or 1,400  ``scan_in[i]``, ``scan_out[i]``
15       ``reg_clk``  61              ``scan_in[15]``, ``scan_out[15]``
=======  ===========  ==============  ==================================

The chains are stitched by location after global placement. Once the clock
tree stands, each chain keeps its flops but is put in clock leaf order: the
flops of one leaf follow each other, and the leaves run from the latest clock
arrival to the earliest, so a shift link between two leaves launches, on the
tree stage's estimates, no earlier than it captures. The order therefore
follows the layout and the tree and changes with them. No chain ends on the first flop of a
synchronizer. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so the
tester controls both resets directly. ``scan_en`` reaches the 20,940 scan
flops of the design, the 108 spare scan flops and the 168 clock gates, which
take their test enable from it, through a buffer tree of 1,208 cells. In functional mode ``scan_en`` and
``test_mode`` must be held at 0. ``make check-scan`` shifts a pattern through
all 16 chains of the routed netlist.

Spare cells
-----------

The layout holds 936 spare cells for metal-only changes, in 36 clusters over
the hub strip and every bank tile, each cluster with inverters, buffers,
NAND2, NOR2, AOI21, OAI21, AO22, scan flops and its tie cells. Every cell of
the block lies within 27 um of a spare. Their instance names start with
``spare``, their inputs are tied low and their outputs are open. The spare
flops are clocked by ``clk`` and sit on the scan chains with their D input
tied low, so they hold 0 in functional mode.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. Both are pinned
as the block's M9 straps, 2 um wide and 10 um apart for each rail, VSS at
x = 10 to 230 um and VDD at x = 15 to 235 um. Straps west of x = 120 um run
the full height, and the others end at the top of the south arm.

On the workload of the whole sign-off run of release 1.3, at the typical corner, the
block draws 163.4 mW (233 mA), and 141.1 mW of it is counted in the macros.
That count takes each macro twice, once by its typical Liberty view and once
by the memory release's figure, which the sign-off configuration adds. With
the release figures alone the block draws 88.0 mW. The full split and the
drop that goes with each figure are in the specification, section Power.

The static drop is analyzed from the chip's bump sites, and the block's
figures hold only for this bump plan. Coordinates are in um from the block's
lower left corner:

======  ===============================================  =====  ===========
Rail    Bump centres                                     Bumps  Feed points
======  ===============================================  =====  ===========
VDD     x = 25, 75, 125, 175, 225 at y = 20, 70, 120;    23     115
        x = 25, 75 at y = 170, 220, 270, 320
VSS     x = 50, 100, 150, 200 at y = 45, 95, 145;        20     100
        x = 50, 100 at y = 195, 245, 295, 345
======  ===============================================  =====  ===========

Each bump has a pad of at least 16 um, and an M9 strap of its rail runs under
the middle of the pad. A bump whose pad would leave the L is left out. The
analysis feeds each bump at five points along that strap, 3 um apart and up
to 6 um from the bump's centre. ``scripts/bump_sources.py`` writes them into
the ``[power]`` block of the sign-off configuration, and ``make
check-bump-sources`` checks them against this plan and the grid's pitch.

With the sign-off power of 163.4 mW the drop at release 1.3 was 1.44% (10.1 mV) on
VDD and 1.55% (10.8 mV) on VSS, against 2.5%. The worst points lie on the
macros of banks 7 and 4 in the west arm. A bump that is moved off its strap or
left out raises the block's drop (``runs/ir_grid.rst`` shows how much the bump
origin alone moved it). Any drop above the bumps belongs to the chip.

Floorplan and pins
------------------

The block is an L in a bounding box of 240 x 354 um. In the layout of
release 1.3 it holds 24 macros and 87,561 placed standard cells, 936 of them spare cells
(``make cell-breakdown`` says where they come from). The buffer manager takes
the northeast notch, 120 x 190 um from (120, 164) to (240, 354) um, and abuts
the block along the notch's two inner edges: the west arm's east edge
(x = 120 um, y = 164 to 354 um) and the south arm's top edge (y = 164 um,
x = 120 to 240 um). The block has no shape inside the notch. Its release pins
stand on those two edges within 8 um of the inner corner, so the buffer
manager's own release pins belong near (120, 164) um.

Pins are placed by side. The table gives the pin centres of the routed layout
of release 1.3, in um from the block's lower left corner. West
and south pins are 84 nm long, except the four named below that are 192 nm,
and the notch pins are 192 nm long and stop 96 nm short of the notch edge.

============================================================  =====  =====  =====================================================
Ports                                                         Side   Layer  Centres
============================================================  =====  =====  =====================================================
``clk``                                                       west   M4     y = 74.940
``reg_clk``                                                   west   M4     y = 22.524
``rst_n`` (192 nm)                                            west   M4     y = 3.036
``reg_rst_n``                                                 west   M4     y = 26.940
``host_req_valid``, ``host_req_ready``                        west   M4     y = 36.540, 36.444
``host_req_data``                                             west   M4     y = 7.164 to 71.772
``host_rsp_valid``                                            west   M4     y = 36.924
``host_rsp_data``                                             west   M4     y = 40.092 to 72.924
``csr_req``, ``csr_we``, ``csr_ack``                          west   M4     y = 26.748, 27.036, 26.844
``csr_addr``                                                  west   M4     y = 25.308 to 28.380
``csr_wdata``                                                 west   M4     y = 28.572 to 74.364
``csr_rdata``                                                 west   M4     y = 8.988 to 26.364
``scan_en``, ``test_mode``                                    west   M4     y = 46.332, 27.228
``scan_in``                                                   west   M4     y = 2.172 to 71.580
``scan_out``                                                  west   M4     y = 44.508 to 48.828
``be_req_ready``, ``be_rsp_valid``, ``flush_valid`` (192 nm)  south  M5     x = 2.028, 2.412, 2.796
``be_req_valid``                                              south  M5     x = 66.780
``be_req_data``                                               south  M5     x = 4.092 to 233.340
``be_rsp_data``                                               south  M5     x = 22.716 to 83.580
``flush_ready``                                               south  M5     x = 113.628
``flush_data``                                                south  M5     x = 23.100 to 168.060
``release_slot[15:0]``                                        notch  M5     y = 163.808, x = 122.028 to 127.788 in steps of 0.384
``release_valid``, ``release_ready``                          notch  M4     x = 119.808, y = 165.036, 165.420
============================================================  =====  =====  =====================================================

West pins are centred 0.042 um inside the west edge and south pins 0.042 um
above the south edge, or 0.096 um for the 192 nm ones. ``rst_n`` and the
three outputs that it gates without a register stand together at the
southwest corner, because the reset reaches those outputs through gates alone.
The pin script places the release pins and those four at fixed locations.
The pin placer spreads every other pin within its edge, so those places can
move between layouts, and the LEF of each hand-off is the reference. Signals
use M1 to M7, and M8 and M9 carry only power.

Typical-only memory views
-------------------------

The memory release gives the SRAMs one Liberty view, at the typical corner,
and no layout. These rest on it:

- Every timing path that starts or ends at a macro, at both corners. The
  lookup path from the SRAM clock pin sets the clock, and the macro's 50 ps
  input hold is checked on the same view. Both are timed on the typical view
  with 10% derates, and so is the 50 to 100 ps lead of the SRAM clock branch.
- The block's own timing models at the slow and fast corners, for every arc
  that passes through a macro.
- The macros' share of the workload power and, through it, the static drop.
- DRC and LVS of the GDS, which holds each SRAM as an empty cell because the
  kit has no layout of them, so nothing inside the macros was checked.

When corner views of the memories arrive, timing, power and the drop must be
run again.

Building the views and sign-off
-------------------------------

A clean checkout rebuilds everything. ``make finish`` runs synthesis and the
layout stages from the RTL in ``rtl/`` to the final DEF, netlist and GDS under
``build/flow/``. ``make handoff`` writes the views of that layout listed in
Hand-off views below. ``make signoff`` runs ``make finish``, a whole sign-off
run with ``signoff/roseburg_swc.toml``, the project's own checks on the final
netlist and the equivalence run. The whole run uses 8 jobs, takes about half
an hour and up to 26 GB of memory, and ends with a SIGNOFF verdict line. Its
reports are in ``build/signoff/roseburg_swc/``. ``make release`` runs ``make
signoff``, a second whole run with the release bars into
``build/signoff/release/``, ``make handoff`` and the read-back of the views
against the first run.
``make power-split`` and ``make cell-breakdown`` give the power split of a run
and the origin of the placed cells.

Hand-off views
--------------

``make handoff`` builds the views below in ``build/handoff/`` and builds the
final stage of the layout first if it is missing. None of them is kept in the
repository. The timing views come at the slow corner (SS, 0.63 V, 100 C) and
at the fast corner (FF).

==========================  ==========================================  ========  ======  ==============================================
File                        Contents                                    Stage     Corner  Made by
==========================  ==========================================  ========  ======  ==============================================
``roseburg_swc.def``        routed layout                               final             copy of ``build/flow/final.def``
``roseburg_swc.odb``        the same layout as an OpenROAD database     final             ``flow/handoff_extract.tcl``, from the DEF
``roseburg_swc.gds``        GDS, top cell ``roseburg_swc``              final             copy of ``build/flow/final.gds``, memories
                                                                                          defined by ``scripts/handoff_gds.py``
``roseburg_swc.lef``        abstract: outline, pins, blockages          final             ``flow/handoff.tcl``, blockages cut to the L
                                                                                          by ``scripts/handoff_lef.py``
``roseburg_swc_SS.lib``     timing model                                final     SS      ``flow/handoff_model.tcl``
``roseburg_swc_FF.lib``     timing model                                final     FF      ``flow/handoff_model.tcl``
``roseburg_swc.v``          netlist without fillers and taps            final             copy of ``build/flow/final.v``
``roseburg_swc_SS.spef``    parasitics                                  final     SS      ``flow/handoff_extract.tcl``
``roseburg_swc_FF.spef``    parasitics, the same extraction             final     FF      ``flow/handoff_extract.tcl``
``roseburg_swc_func.sdc``   constraints of the ``func`` mode            final     both    ``flow/handoff.tcl``
``roseburg_swc_shift.sdc``  constraints of the ``shift`` mode           final     both    ``flow/handoff.tcl``
``setup_platform.sh``       platform set-up without the withdrawn       platform          copy of ``flow/setup_platform.sh``
                            memory
``memories.txt``            memories that the set-up keeps              platform          copy of the platform copy's list
``latency.txt``             workload figures                            RTL and           ``scripts/handoff_latency.py``
                                                                        final
==========================  ==========================================  ========  ======  ==============================================

Each timing model is written in a session of its own that loads only its
corner's cells, from the functional constraints without the driving cells,
which would otherwise be counted into every arc.

A single view is rebuilt by naming its file, for example ``make
build/handoff/roseburg_swc_FF.lib``, and make redoes a view when the final
layout or the view's script changes. The LEF is only written once
``scripts/handoff_check_lef.py`` has found every pin on the side and layer
that it has in the layout and no blockage in the notch (x > 120 um and
y > 164 um). The GDS is only written once ``scripts/handoff_check_gds.py``
has found ``roseburg_swc`` as its one top cell, and the netlist and GDS pass
``scripts/check_withdrawn.py``.

The parasitics come from the kit's extraction rules and the via resistances
of its ``setRC.tcl``, as sign-off extracts them. ASAP7 has one set of rules,
so both SPEF files hold the same extraction.

The netlist and GDS use only ``fakeram_256x128`` and ``fakeram7_256x32``
from the memory release. The withdrawn ``fakeram7_256x256`` is in neither.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the function (the two mends of its run record, Release
1.3: two RTL faults mended) and is a new layout from the flow, not an ECO of
release 1.2's. Every view is therefore new, and chip integration takes them
all again. Release 1.3's views were not compared with release 1.2's.

Memories in the views
~~~~~~~~~~~~~~~~~~~~~

The kit has no layout of the SRAMs. The DEF, the database and the abstract
place ``fakeram_256x128`` (16 instances) and ``fakeram7_256x32`` (8) as
macros of the memory release's LEF, and the GDS holds each of the two as an
empty cell of that name, so the GDS has no undefined cells. The chip's GDS
merge must replace the two empty cells with the release's layouts, by name,
and DRC and LVS of the block are only complete after that merge. The timing
models and the SPEF cover the paths through the memories on their typical
view (Typical-only memory views).

Timing with the models
~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the SDC count from the clock arrival at one register
inside the block, named by ``-reference_pin`` and chosen near the mean
arrival of its clock at both corners. The timing models hide that register.
A top that keeps the budgets must therefore add the arrival at the reference
pin to each input delay and subtract it from each output delay, the late
arrival for ``-max`` and the early one for ``-min``. For the layout of
release 1.3 the SDC names ``u_crossbar.g_bank[3].payload[44]`` for ``clk`` and
``u_csr.rdata_q[15]`` for ``reg_clk`` (releases 1.1 and 1.2 named
``g_bank[1].u_bank.g_entry[3].image_q[262]`` and ``u_csr.address_q[0]``), and
their arrivals at release 1.3 are as follows, in ps (run record Release 1.3):

===========  =========  ========  =========  ========
Clock        SS, early  SS, late  FF, early  FF, late
===========  =========  ========  =========  ========
``clk``      337.6      390.3     209.1      239.5
``reg_clk``  77.0       90.5      44.0       51.1
===========  =========  ========  =========  ========

The models are timed with the SDC's 5% derates on cell and net delays. Their
setup and hold arcs already hold the block's own derates, and their
clock-to-output arcs hold none, so the SDC's derates bring both to the flat
figures (within 1.0 ps at releases 1.1 and 1.2, and within 3.4 ps at
release 1.3). Every output is launched by a flop, so the
memories' 10% derate never falls on a clock-to-output arc.

``make handoff-readback SIGNOFF_RUN=build/signoff/NAME`` reads the views back
in fresh OpenSTA and OpenROAD sessions, as chip integration would, and
compares the worst port-to-register and register-to-port slack at both
corners with the flat figures of that sign-off run, which must be of the same
layout. It fails on a difference over 5 ps, on a SPEF that differs from
sign-off's and on a database that does not hold the DEF's cells, pins and
nets, and writes its table to ``build/handoff/readback/compare.txt``.

``latency.txt`` holds the FIGURE lines of ``+test=workload`` on the RTL
bench and on the final netlist, with the commit and the layout that they
came from. The netlist runs in Verilator with the kit's cell models, given a
10 ps clock-to-output delay on the flops, and the SRAM models of ``model/``.
Both runs must pass and give the same figures.
