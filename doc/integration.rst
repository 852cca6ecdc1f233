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

``rst_n`` clears the whole core, cache contents included. Dirty data that is
still in a way is lost, and the slots held by ways are not released, so the
system must bring the cache to rest before it resets the core:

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
held, because none of them will come back on the release port. Slots that the
back end took with hand-over entries are still the back end's to free.

``reg_rst_n`` resets only the register front end. It may be asserted at any
time, and the two resets need no order between them. An access that was in
progress when ``reg_rst_n`` was asserted must be started again.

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

Each interface has an input and output delay budget outside the block, taken
against the clock of its ports. The table gives the functional mode. In shift
mode every port is budgeted at 40% of its 10 ns clock.

=================================  ==========  ======================
Ports                              Clock       Input and output delay
=================================  ==========  ======================
``host_*``                         clk         360 ps
``be_*``, ``flush_*``              clk         450 ps
``release_*``                      clk         320 ps
``csr_*``                          reg_clk     4.5 ns
``rst_n``                          clk         360 ps
``reg_rst_n``                      reg_clk     4 ns
``scan_*``, ``test_mode``          by chain    40% of the period
=================================  ==========  ======================

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``reg_clk``, and ``scan_in[i]`` and ``scan_out[i]`` belong to
chain ``i``. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so the
tester controls both resets directly. The clock gates take their test enable
from ``scan_en``. In functional mode ``scan_en`` and ``test_mode`` must be
held at 0.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. The figures
below come from the workload run of the whole sign-off run full-2, at the
typical corner. The memory views are typical-only, so the macro figures are
those of their Liberty files.

==========================================  ==========
Load                                        Power
==========================================  ==========
16 x 256x128 and 8 x 256x32 macros          141.1 mW
Logic, clock tree included                  21.7 mW
Total                                       162.8 mW (233 mA)
==========================================  ==========

The block's power grid ends in an M9 mesh of 2 um straps at a 10 um pitch,
and its static drop of 2.5% per rail is analyzed from the chip's bump sites,
one per rail every 50 um in each direction. The block expects its VDD bumps at
(25, 20) um from its lower left corner plus multiples of 50 um, and its VSS
bumps 25 um off in both directions, each on a pad of at least 16 um. Then an
M9 strap of the right rail runs under the middle of every pad. Any drop above
the bumps belongs to the chip.

Floorplan and pins
------------------

The block is an L. The buffer manager takes the northeast notch, which is
about 28% of the bounding box (specification, Floorplan). Pins are placed by
side:

=============================  ===========================================
Side                           Pins
=============================  ===========================================
West, at the hub strip         host, register, clock, reset and scan pins
South                          back-end and flush pins
Notch inner edges              release pins, near the inner corner
=============================  ===========================================

Signals use M1 to M7, and M8 and M9 carry only power.

Hand-off views
--------------

``make handoff`` builds these views under build/. None of them is kept in
the repository.

==========  =======================================================
View        Contents
==========  =======================================================
GDS         the routed block
LEF         abstract with the L outline, pins and blockages
Liberty     timing model of the block at the sign-off corners
Netlist     routed gate-level Verilog
SPEF        parasitics extracted from the routed block
SDC         constraints for the ``func`` and ``shift`` modes
==========  =======================================================

The netlist and GDS use only ``fakeram_256x128`` and ``fakeram7_256x32``
from the memory release. The withdrawn ``fakeram7_256x256`` is in neither.
