Roseburg-SWC interface
======================

Roseburg-SWC has two request ports, two outbound queues and a register port.
The NVMe command processor uses the host port and the flash back end uses the
back-end port. Every port except the register port is synchronous to ``clk``
and sampled on its rising edge. This document gives every bit that a
requester, the back end, the buffer manager or a testbench sees.

Ports
-----

===================  =====  =====  =========  ======================================
Port                 Dir    Width  Clock      Function
===================  =====  =====  =========  ======================================
``clk``              in     1                 core clock, 900 ps
``rst_n``            in     1                 core reset, active low, asynchronous
``host_req_valid``   in     1      clk        host request offered
``host_req_ready``   out    1      clk        host request taken at this edge
``host_req_data``    in     64     clk        request word
``host_rsp_valid``   out    1      clk        host response in this cycle
``host_rsp_data``    out    64     clk        response word
``be_req_valid``     in     1      clk        back-end request offered
``be_req_ready``     out    1      clk        back-end request taken at this edge
``be_req_data``      in     64     clk        request word
``be_rsp_valid``     out    1      clk        back-end response in this cycle
``be_rsp_data``      out    64     clk        response word
``flush_valid``      out    1      clk        flush entry offered
``flush_ready``      in     1      clk        back end takes the entry
``flush_data``       out    64     clk        flush entry
``release_valid``    out    1      clk        freed slot offered
``release_ready``    in     1      clk        buffer manager takes the slot
``release_slot``     out    16     clk        freed slot
``reg_clk``          in     1                 register clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``        in     1                 register-side reset, active low, asynchronous
``csr_req``          in     1      reg_clk    register access requested
``csr_we``           in     1      reg_clk    write when 1, read when 0
``csr_addr``         in     10     reg_clk    register address
``csr_wdata``        in     32     reg_clk    write data
``csr_ack``          out    1      reg_clk    access complete
``csr_rdata``        out    32     reg_clk    read data, valid while ``csr_ack`` is high
``scan_en``          in     1      shift      scan shift enable
``test_mode``        in     1      shift      scan test mode, bypasses the reset synchronizers
``scan_in``          in     16     shift      chain inputs, chains 0 to 14 on ``clk``, 15 on ``reg_clk``
``scan_out``         out    16     shift      chain outputs
===================  =====  =====  =========  ======================================

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. The
``scan_out`` bits are driven by the last flop of each chain once scan is
inserted in the layout. The RTL ties them to 0.

Handshakes
----------

A request transfer happens at a rising edge of ``clk`` at which both
``*_req_valid`` and ``*_req_ready`` are 1. The requester must hold the request
word stable while valid is high and ready is low. The requester may drop valid
before the transfer, and the request is then not taken. Ready is driven from a
register, gated by the reset, so it may be low in any cycle and never depends
combinationally on valid.

A response has no ready. The requester must take it in the cycle in which
``*_rsp_valid`` is 1. Each port returns exactly one response for each request,
in request order.

The flush and release ports are ordinary valid/ready sources. Once
``flush_valid`` or ``release_valid`` is high, the engine keeps it high and the
data stable until the transfer happens, except when ``rst_n`` is asserted.
The back end and the buffer manager may hold ready low for any length of time.
The flush port's ready must not depend on responses of the back-end port.

Request word
------------

=======  ========  ==================================================
Bits     Field     Meaning
=======  ========  ==================================================
[2:0]    opcode    operation, see below
[34:3]   lpn       logical page number (a page is 32 KB, eight sectors)
[42:35]  mask      sector mask, bit i is sector i of the page
[46:43]  stream    stream ID (WRITE only)
[62:47]  slot      spare buffer slot (WRITE only), any 16-bit value; the status tells whether a response names a slot
[63]     reserved  ignored
=======  ========  ==================================================

=====  ==============  ===============================
Code   Operation       Carried by
=====  ==============  ===============================
1      ``WRITE``       host port
2      ``READ_CHECK``  host port and back-end port
3      ``FLUSH``       back-end port
4      ``INVALIDATE``  back-end port
=====  ==============  ===============================

Any other code, and an operation on a port that does not carry it, gets an
``ERROR`` response and changes nothing. A mask of zero is legal. A WRITE with an
empty mask that misses takes no way (``BYPASS``, or ``QUEUED`` where the
page's dirty victim is queued), because a way without a valid sector would
strand its slot.

Response word
-------------

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
[2:0]    status       outcome, see below
[10:3]   valid        valid sectors of the page after the operation
[18:11]  dirty        dirty sectors of the page after the operation
[34:19]  slot         slot that holds the page, 0 where none is named
[35]     queued       1 where valid, dirty and slot come from the flush queue (``QUEUED``, and ``BUSY`` when no way holds the page), otherwise 0, ``RECLAIM`` included
[36]     spare_taken  the WRITE's spare slot now belongs to the page
[39:37]  opcode       the request's opcode, for ``ERROR`` the code received
[63:40]  reserved     0
=======  ===========  ======================================================

======  ============  ===========================================================
Code    Status        Meaning
======  ============  ===========================================================
0       ``HIT``       the page is in a way; the operation was applied to it
1       ``ALLOC``     WRITE missed and took a way with the spare slot
2       ``RECLAIM``   WRITE missed and took back the slot of its queued dirty victim
3       ``BYPASS``    WRITE missed and was not allocated; send the data to flash
4       ``MISS``      READ_CHECK, FLUSH or INVALIDATE found no copy in the block
5       ``QUEUED``    the page is only in the flush queue (see below)
6       ``BUSY``      INVALIDATE found a queued flush entry of the page; nothing changed
7       ``ERROR``     opcode not carried by this port
======  ============  ===========================================================

For ``BYPASS``, ``MISS`` and ``ERROR`` the valid, dirty and slot fields are 0.
For ``BUSY`` the fields are those that a READ_CHECK would report.
For ``QUEUED`` the valid and dirty fields give the sectors held by the queued
entries of the page and the slot is theirs. A WRITE answered ``QUEUED`` has
merged its sectors into the page's queued dirty victim, and the command
processor must write the sector data into that slot.

The command processor moves sector data only after it has sampled the
response, into the slot that the response names. The buffer manager takes a
per-slot lock when it sees such a response (WRITE or READ_CHECK) and finishes
that access before it lets the back end read the slot or gives the slot out
again. The engine never names a slot on the flush port or the release port
earlier than 4 cycles after a response that named it (see the integration notes, Slot ordering).

Flush entry
-----------

=======  ==========  =======================================================
Bits     Field       Meaning
=======  ==========  =======================================================
[31:0]   lpn         page
[39:32]  mask        dirty sectors to program, may be 0 for a hand-over alone
[55:40]  slot        slot that holds the sectors
[59:56]  owner       owner stream of the way (0 where it had no owner)
[60]     hand_over   1: the slot now belongs to the back end
[63:61]  reserved    0
=======  ==========  =======================================================

With ``hand_over`` set, the back end frees the slot in the buffer manager
once it has programmed the data and once every earlier entry that names the
slot has been programmed. With it clear, the slot stays with the cached page,
and the back end reads the sectors from it and then sends INVALIDATE for the
page (with an empty mask if no sector is to be dropped) to say that it is done
with the slot.

Release port
------------

``release_slot`` carries a slot that the engine no longer uses. The buffer
manager may give it out again once it has taken it.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The requester
drives ``csr_addr``, ``csr_we`` and ``csr_wdata`` and then raises ``csr_req``,
holding all of them stable until ``csr_ack`` rises. The engine performs the
access in the core and raises ``csr_ack``, with ``csr_rdata`` valid for a read.
The requester then drops ``csr_req``, and the engine drops ``csr_ack``. A new
access may start once ``csr_ack`` is low. An access takes about four
``reg_clk`` cycles plus a few ``clk`` cycles.

Registers are 32 bits wide and addressed by word. A read of an unmapped
address returns 0 and a write to it is ignored. No register is cleared by
reading it. Bits not listed read as 0.

===========  =====================  ====  ======  =========================================================
Address      Name                   Acc   Reset   Fields
===========  =====================  ====  ======  =========================================================
0x000        ``ID``                 RO    --      [31:16] 0x5357, [15:8] bank count (8), [7:0] revision (2)
0x001        ``HANDOFF_THRESHOLD``  RW    4       [3:0] write misses in a window that hand a way over (0: never)
0x002        ``HOT_THRESHOLD``      RW    12      [5:0] write misses in a window that make a set hot (0: never)
0x003        ``WINDOW``             RW    32      [7:0] accesses in a window (0 is taken as 256)
0x004        ``STATUS``             RO    --      [0] sweep done, [12:8] flush entries queued, [20:16] release entries queued, each counting the entry offered on its port (at most 25)
0x005        ``CONTROL``            RW    0       [0] ``WRITE_THROUGH``: WRITE misses take no way (see Write-through mode)
0x100+s      ``QUOTA[s]``           RW    8192    [13:0] most ways stream s may own, s = 0 to 15
0x110+s      ``OCCUPANCY[s]``       RO    0       [13:0] ways owned by stream s
0x120+s      ``WRITE_HITS[s]``      RO    0       [31:0] WRITE hits of stream s, wrapping
0x130+s      ``WRITE_MISSES[s]``    RO    0       [31:0] WRITE misses of stream s (ALLOC, RECLAIM, QUEUED, BYPASS)
0x140+s      ``BYPASSES[s]``        RO    0       [31:0] WRITE responses ``BYPASS`` of stream s
===========  =====================  ====  ======  =========================================================

A write to a register takes effect in the core before ``csr_ack`` rises. A
request issued to the cache after that edge plus two ``clk`` cycles sees the
new value.

Revision 1 (releases 1.0 and 1.1) has no ``CONTROL`` register: address 0x005
reads 0 there and a write to it is ignored.

Write-through mode
------------------

While ``CONTROL.WRITE_THROUGH`` is 1, a WRITE that misses takes no way, as a
WRITE miss in a set that is hot for its stream does in either mode:

- Where no dirty victim of the page is queued, the WRITE is answered
  ``BYPASS`` with valid, dirty and slot 0, and its spare slot is not taken.
- Where the page's dirty victim is queued, the WRITE merges its sectors into
  that entry and is answered ``QUEUED``, as described under Response word. It
  never answers ``RECLAIM`` in this mode, since that takes a way.
- A WRITE that hits merges into its way and answers ``HIT`` as before.
  READ_CHECK, FLUSH and INVALIDATE are not changed by the mode.

Such a miss touches no way, so the set's replacement (LRU) bits stay as they
are. Everything else that a WRITE miss counts is counted as in the normal
mode: the set's hand-over and hot counts advance, its window counts the
access, and the miss makes the set hot for its stream when the hot count
reaches ``HOT_THRESHOLD``, with the stream's ways then losing their owner as
in the normal mode. ``WRITE_MISSES[s]`` counts every such miss (``BYPASS`` and
``QUEUED``) and ``BYPASSES[s]`` counts those answered ``BYPASS``. No way is
taken, so ``OCCUPANCY[s]`` does not grow, and a stream's quota makes no
difference to such a miss.

Turning the mode on or off changes nothing that is already held: pages in
ways stay there, queued flush and release entries leave as before, and the
sets' counters and hot state carry on. A page that was bypassed is not
fetched back when the mode is turned off; its next WRITE miss allocates as
usual.

``CONTROL`` is 0 after the core reset (``rst_n``) and keeps its value through
a register-side reset (``reg_rst_n``) alone, as the other registers do.

Where requests meet
-------------------

Both request ports on one bank in one cycle
    The bank's round-robin arbiter takes one. The other waits at issue. The
    arbiter starts with the host port after reset and alternates whenever both
    compete. A request held at issue by the flush entry of its page still
    takes its turns, so while it waits the other port gets that bank every
    other cycle.

Both ports on one page
    The requests are applied in the order in which they were issued. Requests
    to one bank issue at most one per cycle, so that order is total and the
    responses of the two ports follow it.

A WRITE and the page's queued dirty victim
    A WRITE miss takes the victim's slot back (``RECLAIM``) if it can take a
    way, and otherwise merges into the entry (``QUEUED``). The entry never
    reaches the flush port while such a request is in flight.

Any request and the entry offered on the flush port
    A request whose page matches the entry shown on ``flush_valid`` is held at
    issue until the back end has taken it. An offered entry is never changed or
    withdrawn.

Requests of a page and its flush entry at the head of the queue
    Once the oldest flush entry is ready to leave, a request of its page is
    held at issue in every cycle in which the port can take the entry
    (specification, section Flush queue and release queue). Repeated requests
    of the page therefore never keep the entry from the port, and an
    INVALIDATE retried at once after ``BUSY`` succeeds once the back end has
    taken the entry.

FLUSH and eviction of one page
    Both are applied in order. A FLUSH entry and a later hand-over entry of the
    same page leave in that order and name the same slot.

INVALIDATE and a queued entry of the page
    INVALIDATE answers ``BUSY`` and changes nothing while any flush entry of
    the page is queued, because the back end has not taken it yet.

Quota writes and writes in flight
    The quota decision is taken at issue from the occupancy and the stream's
    writes in flight at that cycle. A quota written while writes are in flight
    applies to writes issued after the register write completes.

A ``CONTROL`` write and requests in flight
    The core performs the write in one ``clk`` cycle, and every bank takes the
    new value two cycles later. A request issued two ``clk`` cycles after
    ``csr_ack`` rises sees the new value, as for the other registers. A request
    issued earlier and still in flight sees either the old or the new value,
    and the whole request sees one value: its way is chosen in a single cycle,
    its lookup cycle, and that choice alone reads the mode. A WRITE that has
    already taken a way keeps it; one that has already bypassed stays
    bypassed.

Register access during a reset
    During ``rst_n`` or the sweep that follows it, an access waits without
    ``csr_ack`` and completes after the sweep. ``csr_ack`` falls when either
    reset pin is asserted and stays low until the access has been performed
    after the reset, however short the reset and even where ``reg_clk`` stops
    meanwhile. During ``reg_rst_n``, ``csr_ack`` is 0. An access that the core
    had already taken completes in the core, and the requester must start it
    again after the register-side reset ends (a ``csr_req`` held high through
    the reset does).
