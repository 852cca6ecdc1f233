Roseburg-SWC specification
==========================

Roseburg-SWC holds the tags and the replacement state of an SSD's sector write
cache. The NVMe command processor looks pages up in it on the host port, and
the flash back end on the back-end port. A page is 32 KB, eight 4 KB sectors.
The cache holds 8,192 pages in eight banks of 256 sets by four ways. The
sector data lives in the buffer manager's slots, so every way records the slot
that holds its page. The engine answers each request with the slot to use,
sends dirty pages to the back end on the flush port and returns freed slots to
the buffer manager on the release port.

The block is one flat level, ``roseburg_swc``, implemented in ASAP7 and timed
at 1.11 GHz (900 ps) at the slow corner. Ports, words and registers are
specified in the interface document, and the rules that the buffer manager and
the back end must keep are in the integration notes.

Address mapping
---------------

Every page maps to exactly one bank, one set and one tag through an invertible
linear hash. With ``t = lpn[31:11]``:

============  ===============================================
Field         Value
============  ===============================================
tag (21 b)    ``lpn[31:11]``
set (8 b)     ``lpn[10:3] ^ t[7:0] ^ t[15:8]``
bank (3 b)    ``lpn[2:0] ^ t[2:0] ^ t[18:16]``
============  ===============================================

Each output bit is an XOR of at most three inputs, two gate levels. The
inverse takes ``lpn[31:11]`` from the tag and undoes the two XORs, so the
engine rebuilds a victim's page number from its tag, set and bank. A testbench
that wants two pages in one set picks the tag, set and bank and applies the
inverse. The tag field of a way is 22 bits wide, so that a four-bank build
(tag ``lpn[31:10]``) fits too.

Set image
---------

A set is one 288-bit image: four 64-bit ways in the bank's two 256x128 macros
(ways 0 and 1 in the first, 2 and 3 in the second) and 32 bits of replacement
state in the bank's 256x32 macro. The three macros share one address, the set.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
[21:0]   tag       page tag
[29:22]  valid     valid sectors; a way with no valid sector is invalid
[37:30]  dirty     dirty sectors, always a subset of valid
[53:38]  slot      buffer slot of the page
[57:54]  owner     owner stream
[58]     owned     the owner field holds (0 after a hot set cancelled it)
[59]     flushed   a FLUSH entry that leaves the slot with the way may still be read
=======  ========  ===========================================================

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
[2:0]    plru        tree pseudo-LRU bits
[6:3]    handoff     write misses in the window towards a handoff, saturating
[12:7]   hot_count   write misses in the window towards a hot set, saturating
[20:13]  window      writes to the set in the current window
[24:21]  hot_stream  stream for which the set is hot
[25]     hot         the set is hot
=======  ==========  ==========================================================

The pseudo-LRU tree has a root bit ``plru[0]`` and a bit for each pair
(``plru[1]`` for ways 0 and 1, ``plru[2]`` for ways 2 and 3). The victim is way
0 or 1 when ``plru[0]`` is 0, and way 2 or 3 otherwise; within the pair the
bit names the way (0 for the even way). Touching way ``w`` points the root at
the other pair and the pair bit at the other way of the pair. The tree yields
an order of all four ways: the victim, its pair partner, the way that
the other pair's bit names, and its partner. "Least recently used first" means
the first way in that order that qualifies. Only host requests touch the
tree: a WRITE that hits or takes a way, and a READ_CHECK hit on the host port.

Operations
----------

Every request looks its page up in its set. A way hits when its tag matches
and it has a valid sector. The response reports the page's valid and dirty
sectors and its slot after the operation.

WRITE
^^^^^

A WRITE that hits merges in place: the mask is added to the valid and dirty
sectors, the way keeps its slot, and the response is ``HIT`` with the way's
slot. The spare stays with the command processor. A hit merges even in a set
that is hot for the writing stream.

A WRITE that misses counts as a write miss in the set (see Replacement) and
then looks for a way, in this order:

1. If the set is hot for the stream, the mask is empty, or write-through mode
   is on (``CONTROL.WRITE_THROUGH``), it takes no way.
2. An invalid way, lowest index first, if the stream may allocate.
3. The least recently used way, whatever its owner, if the handoff counter has
   reached or passed its threshold and the stream may allocate. The counter clears.
4. A valid way that no stream owns, clean ones first, then least recently
   used, if the stream may allocate.
5. A way that the stream owns, clean ones first, then least recently used.
6. Otherwise it takes no way.

A stream may allocate when its occupancy plus its WRITEs in flight is below
its quota (``QUOTA[s]``). This is decided at issue (see Pipeline). Steps 2 to 4
change the way's owner to the writing stream, so they are the ones the quota
limits. Step 5 keeps the stream's occupancy as it is.

The way taken gets the page's tag, valid and dirty equal to the mask, the
spare slot, owner the stream and ``owned`` set, and the response is ``ALLOC``
with ``spare_taken`` set. When no way is taken the response is ``BYPASS`` and
the command processor sends the sectors straight to flash.

If the page has a queued dirty victim (a hand-over entry in the flush queue),
the WRITE miss uses it instead of the spare:

- With a way, the write takes the entry's slot back (``RECLAIM``). The way
  gets that slot, valid = entry mask, the masks of the page's FLUSH entries and the write mask,
  dirty = entry mask and write mask, and ``flushed`` set if a FLUSH entry of
  the page is still queued. The entry is cancelled. The spare is not taken.
- Without a way, the write merges its mask into the entry and answers
  ``QUEUED`` with the entry's slot. The entry then programs the new sectors
  too. This keeps the flash copy in order where a bypass would race the queued
  entry.

So a page has at most one copy inside the block, and a page never waits at
issue because it cannot allocate.

READ_CHECK
^^^^^^^^^^

If a way hits, the response is ``HIT`` with the way's valid and dirty sectors
and slot. Otherwise, if the flush queue holds entries of the page, the response
is ``QUEUED``: valid is the OR of their masks, dirty the OR of the hand-over
entries' masks, and the slot is theirs. Otherwise it is ``MISS``. READ_CHECK
changes nothing except the pseudo-LRU bits on a host hit.

FLUSH
^^^^^

If a way hits, the masked dirty sectors are pushed as one flush entry with
``hand_over`` clear, they become clean, and the way's ``flushed`` bit is set.
If no masked sector is dirty, nothing is pushed and nothing changes. The
response is ``HIT`` with the masks after the operation. Without a hit the
response is ``MISS`` and nothing is pushed.

INVALIDATE
^^^^^^^^^^

INVALIDATE is also the back end's word that it is done with the page's slot.
If any flush entry of the page is still queued, it answers ``BUSY`` and changes
nothing. Otherwise, on a hit, it clears the masked sectors that are clean,
never a dirty one, and clears ``flushed``. A way left with no valid sector is
freed and its slot released. The response is ``HIT`` with the masks after
the operation and the page's slot, or ``MISS``.

Freeing a way
^^^^^^^^^^^^^

A way that is evicted or freed gives up its slot exactly once:

- with dirty sectors, a hand-over flush entry (the dirty mask, the slot, the
  owner, ``hand_over`` set);
- clean with ``flushed`` set, a hand-over entry with an empty mask, since the
  back end may still read the slot for an earlier FLUSH entry;
- otherwise, a release of the slot.

Replacement
-----------

Replacement follows the block-ownership scheme of "An efficient adaptive block
pinning for multicore architectures" (section 4), with the stream in place of
the core. A stream replaces only ways it owns, and a stream that owns no way of
a full set misses without allocating. Two counters per set, like CT1 and CT2
of section 4.3 of that paper, move ownership when a set misses often.

Every WRITE to a set counts as an access of the window. Every WRITE miss
increments the handoff counter (saturating at 15) and, while the set is not
hot, the hot counter (saturating at 63), before the way is chosen.

- Handoff: when the handoff counter has reached or passed ``HANDOFF_THRESHOLD`` (not 0)
  and the missing stream may allocate, the miss takes the set's least recently
  used way, evicts it and owns it, and the counter clears. This is how a
  stream that owns too little gets a way from a stream that does not use it.
  In write-through mode the counter counts and saturates in the same way, but
  the miss takes no way and the counter does not clear.
- Hot set: when the hot counter reaches or passes ``HOT_THRESHOLD`` (not 0), the set
  becomes hot for the stream whose miss reached it. Every way that the stream
  owns loses its ownership (``owned`` clears), so other streams may replace
  it, and the stream's write misses in the set take no way until the window
  ends. The hot counter clears. The miss that made the set hot already takes
  no way.
- Window: when the window count reaches ``WINDOW`` (or has passed a value that
  was lowered) after a write's own update,
  the handoff and hot counters and the window count clear and the set stops
  being hot.

Quota
-----

A stream's occupancy is the number of valid ways whose owner is the stream
with ``owned`` set. Its writes in flight are its WRITEs that were issued and have
not returned. Lowering a quota below the occupancy only stops new allocations.
A stream therefore never goes past its quota except through a quota write that
lowers it.

Flush queue and release queue
-----------------------------

The flush queue has 24 entries and sends them in the order in which they were
pushed. The release queue has 24 entries too. Space is reserved when a request
is issued (one entry in each queue) and returned when it completes, so neither
queue overflows. Sixteen entries are thus in normal use and eight cover the
requests in flight. Each queue sends at most one entry per cycle.

A flush entry can be moved to its port at the earliest 7 cycles after it was
pushed, and a release entry 4 cycles after. A request pins the flush entries of
its page at issue for 6 cycles, until 3 cycles after its return, and a pinned
entry is not moved to the port either. The pin covers the request's flight and
the 4 cycles that ordering rule 6 asks after its response. The longer age
covers requests that were already in flight when the entry was pushed. They
learn of it from their bank's record, not at issue, so they cannot pin it, and
one of them can still name the entry's slot in a ``QUEUED`` response up to
three cycles after the push. A hand-over entry may be cancelled or merged into
only while it is in the queue, and never once it is offered.

Repeated requests of a page must not keep its entry from the port, so once the
oldest entry is 7 cycles old, a request of its page is not issued at any edge
at which the port register is empty or its entry is being taken, pinned or
not. The pins of requests issued before then run out within 6 cycles, and the
entry moves to the port at the first edge after that. From the edge that
loads the entry into the port register, a request of the page is not issued
until the back end has taken it.

Ordering rules
--------------

1. Requests on one bank are applied one at a time, in issue order. When both
   ports offer one bank in a cycle, the bank's round-robin arbiter takes one.
2. Dirty data leaves the block only through the flush port, and no request
   drops a dirty sector.
3. A READ_CHECK finds every sector still inside the block, in a way or in the
   flush queue. A sector taken by the back end is the back end's.
4. Every slot leaves the block once, on the release port or with a hand-over
   entry, and never while a FLUSH entry that leaves it with the way may still
   be read.
5. No queue overflows, and a stream goes past its quota only by a quota write.
6. A slot named in a response is not named on the flush or release port
   earlier than 4 cycles after that response.

Pipeline
--------

Latency counts rising edges from the edge that completes the request
handshake to the edge at which the requester samples the response.

====  ===========  ======  ====================================================
Edge  Stage        Place   Work
====  ===========  ======  ====================================================
0     accept       port    request registered
1     issue        hub     hash, opcode check, arbitration, reservations, queue match, quota
2     bank entry   bank    transport, set match against sets in flight, SRAM read or write-back
3     lookup       bank    tag compare, victim selection, replacement and counter update, merge
4     return       hub     response into the port's output register, queue and stream updates
5                  user    response sampled
====  ===========  ======  ====================================================

Without contention a request's response is sampled 5 edges after it was
accepted, against the specification's bound of six. Once issued, a request
never stalls, so a request issued at edge ``I`` returns at edge ``I+3`` and its
response is sampled at edge ``I+4``. A request waits at issue while the other
port holds its bank, while its bank has no write-back space, while the queues
have no room to reserve, or while its page matches the offered flush entry or
the oldest one once it is ready to move (section Flush queue and release
queue).
Each port takes a new request in every cycle in which its request register
can issue.

The quota decision of a WRITE issued at edge ``I`` sees the occupancy after
every return up to edge ``I-1`` and counts as in flight the stream's WRITEs
issued at edges ``I-3`` to ``I-1``.

The SRAMs are single-ported and every request reads and then writes its set,
so each bank keeps a write-back buffer of four set images, coalesced by set.
A bank reads the SRAM only for a set that is not already in flight. Otherwise
the newest image is forwarded from the lookup register or the buffer, and the
SRAM port is free that cycle to write the oldest buffered image. A buffered
image that a request at bank entry has picked as its source stays in the
buffer even if it is written back in that cycle, since the lookup still reads
it. Same-set
requests therefore run back to back through the lookup register's forwarding
path, which is the design's critical loop. A bank takes a new set in
consecutive cycles only until its four buffered images are used, and then one
new set every two cycles. Requests on different banks run at two per cycle
when each bank sees a new set at most every other cycle and each queue gets at
most one entry per cycle. Other patterns are contention, and the testbench
measures them.

The flush-queue view of a request is taken at issue, three cycles before its
lookup. Entries pushed, cancelled or merged into by the three lookups before
it in the same bank are missing from that view, and the bank adds them from a
record of its own recent queue changes. Only the page's own bank ever changes
entries of that page, so that record is complete.

Clocks, resets and modes
------------------------

``clk`` runs the whole cache. ``reg_clk`` runs only the register front end.
The register port crosses into the core with a four-phase request and
acknowledge, each synchronized by two flops, while the address and data are
held stable. The configuration and counters live in the core domain.

Each reset is asserted asynchronously and released through its own
synchronizer. The flops behind it reset synchronously, because ASAP7's scan
flop has no asynchronous reset. The request ready outputs and the valid
outputs (``host_rsp_valid``, ``be_rsp_valid``, ``flush_valid``,
``release_valid``) are gated by ``rst_n`` and by its synchronizer's output, and
``csr_ack`` by both reset pins and by the register side's two synchronizers.
A synchronizer's output rises with its pin and falls at the second edge of its
clock after the release, so these outputs stay low from the assertion until
the flops behind them have cleared, however short the reset and even while
``reg_clk`` stops. No transfer completes at the edge on which a reset arrives
or at any edge before the flops have cleared. Clock-gate enables are
forced on during reset, so gated registers are cleared too.

``rst_n`` alone clears the whole core domain, including the cache contents,
the queues and the configuration. Dirty data is lost, so the system flushes
before a reset. After release every bank writes all 256 sets invalid, which
takes 256 cycles. Until that sweep is done, ``host_req_ready`` and
``be_req_ready`` stay low, ``flush_valid`` and ``release_valid`` stay low, and a
register access waits without ``csr_ack``. The core side clears its
acknowledge and read data only after it has seen the request fall, and its
read-data register has no reset, so a core reset in mid-read can only delay an
access, which the core then performs again. The register side sees the core
reset through a synchronizer of its own on ``reg_clk`` and starts its
handshake again. An acknowledge raised before a core reset is therefore never
answered to the requester, and the access is performed again after the sweep.

``reg_rst_n`` alone clears only the register front end and drops ``csr_ack``.
An access that the core has already taken completes in the core, and the cache
and configuration are not touched. The register side's address and data
holding flops have no reset, so a request that the core sees after a
register-side reset still carries the values that were sent.

======  =============================================  ==================================
Mode    Clocks                                         Settings
======  =============================================  ==================================
func    ``clk`` 900 ps, ``reg_clk`` 10 ns, unrelated   ``scan_en`` 0, ``test_mode`` 0
shift   ``clk`` and ``reg_clk``, each 10 ns            ``scan_en`` 1, ``test_mode`` 1
======  =============================================  ==================================

Full scan uses 16 chains, 0 to 14 on ``clk`` and 15 on ``reg_clk``, balanced
within each domain and stitched by location after global placement. After the
clock tree each chain is reordered leaf by leaf, from the latest clock arrival
to the earliest, so that shift links rarely cross between leaves and, on the
tree stage's estimates, never launch before they capture. In release 1.0,
stitched by location alone, nine of every ten hold buffers sat on shift links.
Every flop is a scan flop except the reset synchronizers, which ``test_mode`` bypasses.
Clock gates take their test enable from ``scan_en``.

SRAM clock branch
^^^^^^^^^^^^^^^^^

The three SRAM clock pins of a bank hang on a buffer of their own, which must
give them the edge 50 to 100 ps ahead of the mean arrival at that bank's
registers (see Sizes and margins). The tree stage aims each branch 90 ps ahead
and picks its tree net on placement estimates. It can't see the routed wires,
and hold repair and routing then move a bank's registers more than its
branch. The banks fed from the tree's second level came out 25 to 35 ps
further ahead after routing than at the tree, and in the layout of commit
c682087 banks 4, 6 and 7 led by 125.6, 115.1 and 120.1 ps. In the layout
with spare cells (commit 5d6794e) banks 0, 1, 4, 5, 6 and 7 led by 97.8 to
136.9 ps after routing, and by 66.9 to 98.3 ps once trimmed.

The trim in the ECO stage is therefore part of the design and not a repair.
That stage times the routed wires, measures each bank's lead and gives a
branch outside 58 to 92 ps the buffer size that brings it back inside. Only
the size of the branch buffer changes, so the branch keeps the tree net it
was given and no connection is made anew. A smaller buffer takes 30 to 50 ps
off a lead, while a larger one adds only about 3 ps, which is why the tree
aims near the top of the window. A long lead is cut only to 88 ps, because
the lookup paths start at the SRAM clock pins: cutting banks 4, 6 and 7 to
about 70 ps took setup at SS from +2.2 to -9.6 ps. With the trim the leads
of that layout are 59.0 to 95.2 ps and setup is met by +11.5 ps
(``runs/sram_branch_trim.rst``).

Floorplan
---------

The block is an L, and the buffer manager takes the northeast notch. The
outline was built from the macros up, because they are two thirds of what is
placed. At eight banks there are 24 of them:

===================  =====  ===============  ==========
Macro                Count  Size (um)        Area (um2)
===================  =====  ===============  ==========
``fakeram_256x128``  16     16.72 x 84       22,472
``fakeram7_256x32``  8      8.36 x 42        2,809
Total                24                      25,281
===================  =====  ===============  ==========

All signal pins of a macro are on one long edge (84 um, or 42 um) in M4,
which runs horizontally in ASAP7. The macros therefore stand upright (R0 or
MY). Turned by 90 degrees, their M4 pins would have to leave against the
layer direction.

A bank is one tile. Its two 256x128 macros face each other across a logic
channel of about 24 um, the west one mirrored so that both pin edges face the
channel, and the bank's 256x32 stands in the channel. The tile is
2 x 16.72 + 24 = 57.4 um wide, rounded to 58 um, and 84 um of macro
plus an 8 um strip for the bank's entry and return registers at its hub end
make it 92 um high. A set's 256-bit row thus stays inside one tile, and the
lookup logic sits between the two pin edges.

The first outline packs eight tiles around a hub strip about 58 um high that
runs along the south edge and holds the ports, the crossbar and the queues.
Above the strip a row of four tiles spans the full width, 4 x 58 = 232 um,
which leaves about 8 um to spare in a 240 um wide box. Two more rows of two
tiles form the west arm, 2 x 58 = 116 um, so the arm is 120 um wide. The
south arm is 58 + 92 = 150 um high including the strip, and the whole box is
150 + 2 x 92 = 334 um, rounded to 340 um. For this outline:

- bounding box 240 x 340 = 81,600 um2
- notch (240 - 120) x (340 - 150) = 120 x 190 = 22,800 um2, 28% of the box
- L area 81,600 - 22,800 = 58,800 um2
- utilization (25,281 + 12,000) / 58,800 = 63%, macros included, with the
  standard cells estimated at 12,000 um2

The farthest tile, at the top of the west arm, is about 330 um of wire from
the hub. That is one cycle of transport each way, which the bank entry and
return stages provide.

Host, register, clock, reset and scan pins are on the west edge at the hub
strip and just above it. Back-end and flush pins are on the south edge, with
the flush queue behind them, and release pins are on the inner edges of the
notch near its corner, closest to the buffer manager. Signals are routed on M1
to M7. M8 and M9 carry only power.

The outline above is a starting point. At RTL freeze it is set again from the
synthesized area for a starting utilization of 62%, after a floorplan-only
run has placed all 24 macros by script in it and globally routed their nets.
The outline never grows after that.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen. Its synthesis has 78,461 cells, 20,946 of them flops, and
an area of 37,019 um2 with the macros. Every flop except the six reset
synchronizer flops becomes a scan flop in the layout, and ASAP7's scan flop is
0.27 um wider than the plain one (1.35 against 1.08 um at a row height of
0.27 um), so scan adds 20,940 x 0.0729 = 1,527 um2 and the frozen area is
38,545 um2. At 62% that asks for an L of 38,545 / 0.62 = 62,170 um2.

The tiles keep their packing, with tiles of 60 x 92 um (the 57.4 um of
macros and channel plus room for the tile edges), so only the hub strip
changes. With a strip of height h the box is 240 um wide and h + 3 x 92 + 6
um high (6 um of margin above the top row), and the notch is always
120 x 190 um:

- L area 240 x (h + 282) - 22,800 = 62,170 um2 gives h = 72.0 um
- bounding box 240 x 354 = 84,960 um2 (``die_area_um2``)
- notch 120 x 190 = 22,800 um2, 26.8% of the box
- L area 62,160 um2, starting utilization 38,545 / 62,160 = 62.0%

A floorplan-only run placed all 24 macros in this outline by script, found
check_placement clean and routed the macro nets globally without overflow
(``runs/outline_freeze.rst``). From here on the outline does not grow, and an
RTL change needs a reason from a report, a review or a failing test.

Spare cells
^^^^^^^^^^^

A fix after tape-out should change only metal, so the layout carries 936
spare cells in 36 clusters, placed and fixed before global placement. The
hub strip has a grid of 6 by 2 clusters, about 40 by 35 um apart, and each
tile has two in its channel and one in the band of rows above its tag
macros. Each cluster holds 4 inverters, 3 buffers, 3 NAND2, 3 NOR2, 2 AOI21,
2 OAI21, 2 AO22 and 3 scan flops, each of the size and threshold that the
netlist uses most, and 4 tie cells. The library has no two-input
multiplexer, so an AO22 and an inverter serve as one. Every cell of the
block then lies within 27 um of a spare. Inputs are tied low and outputs
are open. The spare flops keep their clock and scan enable and sit on the
scan chains, so a flop taken into use later is already clocked and tested.
All spare instances are named ``spare*``.

Power
-----

The macros draw most of the power. At the memory release's figures they take
16 x 3.5 + 8 x 1.2 = 56.0 + 9.6 = 65.6 mW. The logic is estimated at about
40 mW, so the block draws about 105 mW at the typical corner, which is
105 / 0.7 = 150 mA at 0.7 V. All of these are estimates. The memory views are
typical-only, and the workload run's activity has since replaced the logic
figure.

The workload gives more than this estimate. The sign-off power check runs it
on the final netlist with extracted wires at the typical corner and prices
every instance by its Liberty view. The macros' views carry power of their own
(energy on the clock and input pins, and leakage), and the sign-off
configuration adds the memory release's figure to each macro instance on top
(``[power.macro_mw]`` in the locked limits). Each macro is therefore counted
twice, once by its view and once by the release. The split below is that of
the whole sign-off run full-10 on the layout of release 1.3, as ``make
power-split`` reads it from the run's power and drop reports (a later run is
read with ``POWER_RUN=build/signoff/NAME``):

==================================================  ============
Part                                                Power (mW)
==================================================  ============
Macros, Liberty views (16 x 3.15, 8 x 3.13)         75.48
Macros, release figures (16 x 3.5, 8 x 1.2)         65.60
Standard cells, internal                            14.78
Standard cells, switching                           7.43
Standard cells, leakage                             0.15
Total                                               163.44
Clock tree, part of the standard cells above        7.65
==================================================  ============

In run full-3, on the layout without spare cells, the macros' Liberty row was
almost all internal power (71.87 mW), with 3.09 mW of leakage and 0.56 mW of
switching on the nets that the macros drive. The clock tree row covers the
tree buffers, the SRAM branch buffers and the clock gates. Release 1.0's
layout (run full-4) drew 14.41, 7.20 and 0.11 mW in the standard cells, with
7.11 mW in the clock tree, and 162.84 mW in all, and release 1.1's (run
full-6) 14.52, 7.30 and 0.21 mW, with 7.14 mW in the clock tree, and
163.17 mW in all.

The static drop limit is 2.5% per rail, 0.025 x 0.7 V = 17.5 mV on VDD and the
same on VSS. The block is one level, so the limit is not shared out inside it.
The drop of full-10 was solved with the total of 163.44 mW, each macro with
its Liberty power and the release figure added, so the double count is in the
drop too. It read 1.44% (10.1 mV) on VDD and 1.55% (10.8 mV) on VSS.

With the macros at the release figures alone the block would draw 65.60 +
22.35 = 87.95 mW, and the drop has not been solved for that. The grid is a
linear network fed at ideal points, so the drop at a node is a sum of one
term for each current. Leaving out the macros' Liberty power scales a
macro's term by 65.60 / 141.08 = 0.465 and leaves a standard cell's as it is.
The drop is estimated by scaling it with the share of the whole current that
is left, 87.95 / 163.44 = 0.538, which gives about 0.77% (5.4 mV) on VDD and
0.83% (5.8 mV) on VSS. This is an estimate. The true figure lies between
0.465 and 1 times the drop of full-10. The limit is judged on the larger of
the two figures, which is the sign-off one with the double count, so the
drop of full-10 is the figure of record.

The grid is sized for the sign-off total, about 230 mA at 0.7 V, most of it
drawn through the macros' M4 supply pins. It has these layers:

=====  ================================  =======================================
Layer  Shape                             Joins
=====  ================================  =======================================
M1     rails along the rows              M2 rails, through every V1 on the rail
M2     rails over the M1 rails           M5 straps
M5     0.12 um straps at 5.4 um          M4 supply pins of the macros, M6 straps
M6     0.288 um straps at 5.4 um         M7 straps
M7     0.544 um straps at 5 um           M8 straps
M8     2.0 um straps at 10 um            M9 straps
M9     2.0 um straps at 10 um            the bumps
=====  ================================  =======================================

Each pitch is for one VDD and one VSS strap. M6 and M8 run the same way, so
the M7 straps join them. Without them the two met only where they overlapped,
and the first whole run read 30.9% drop. The M7 straps take about a quarter of
the M7 tracks, which signal routing can spare (it used 107 mm of M7 before the
straps). The M2 rails cap each V1 of the rails, so a signal V1 on the next M2
track keeps the deck's corner spacing.

The drop is analyzed from the chip's bump sites, one per rail every 50 um in
each direction. VDD bumps stand at (25, 20) um plus multiples of 50 um, and VSS
bumps 25 um off in both directions, so each rail has seven rows over the west
arm. A bump is left out where its 16 um pad would leave the L, which leaves 23
VDD and 20 VSS bumps. The mesh offset puts an M9 strap of the right rail under
every bump. The source points are five points along that strap, 3 um apart,
where the pad covers it, and `scripts/bump_sources.py` writes them into the
sign-off configuration. A source on every M9 strap would hide the drop along
M9. Each bump carries about 230 / 23 = 10 mA on average.

Sizes and margins
-----------------

The lookup path sets the clock. It starts at the SRAM clock pin and ends at
the lookup register, and at the slow corner it is budgeted as follows. The
SRAM figure is 218 ps from the typical-only view, raised by 10%, so the whole
budget is an estimate until placed timing replaces it.

=============================================  ======
Step                                           ps
=============================================  ======
SRAM clock to output (218 ps + 10%)            240
Wire from the macro pins                       40
Forwarding mux                                 30
Tag compare                                    90
Victim selection                               120
Update and merge fan-out                       90
Setup                                          20
Setup uncertainty                              27
OCV, 5% of the 610 ps path                     31
Total                                          688
Left of the 900 ps period                      212
=============================================  ======

The SRAM clock pins are taken from an early branch of the clock tree, 50 to
100 ps ahead of the bank's registers. That helps this path and the macro's
50 ps input hold, and it is not counted above.

The layout's repairs keep margins taken from how far their parasitics stray
from sign-off's. On release 1.0's final layout the placement and global-route
estimates were set against sign-off's extraction, endpoint by endpoint
(``make estimate-error``, run ``estimate_error`` in
``runs/timing_correlation.rst``). Over the 300 worst setup endpoints at SS
the placement estimates were 10 ps pessimistic on average and 18 ps
optimistic at the 97th percentile, and the global-route estimates 6 ps
pessimistic and 21 ps optimistic, the tail on the long wires from the banks
to the hub. Hold at FF was within 3.3 ps for 97% of the 300 worst endpoints.
The routed stages are timed on an extraction that equals sign-off's, so the
ECO needs no allowance for error beyond the layout it changes.

=============================  ============  ===========  ==============================================
Stage                          Setup margin  Hold margin  Why
=============================  ============  ===========  ==============================================
placement and clock tree       0 ps          3 ps         the layout tool keeps about 1% of the period
global routes                  10 ps         3 ps         half of the optimistic tail, the ECO the rest
ECO on the routed design       18 ps         3 ps         the 15 ps goal, 3 ps for the ECO's own change
=============================  ============  ===========  ==============================================

Hold repair pads no end that already meets its margin.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Size
     - Why
   * - Lookup latency
     - 5 cycles of the 6 allowed
     - A request is accepted at edge 0, issued at 1, enters its bank at 2, is
       looked up at 3 and returns at 4, and the requester samples the
       response at edge 5. The sixth cycle is
       kept for an SRAM output register or a transport stage, and is spent
       only on evidence from placed timing.
   * - Flush and release queues
     - 24 entries each, 16 + 8
     - Each request reserves one entry in each queue at issue and returns
       it three cycles later. At an issue edge the requests issued at the
       three edges before still hold 2 x 3 = 6 entries, and the two being
       issued take 2 more, so 8 entries cover all requests in flight. The
       other 16 hold entries that wait for their port.
   * - Minimum age of a queue entry
     - 7 cycles (flush), 4 (release)
     - A request in flight when a flush entry is pushed returns within three
       cycles and may name the entry's slot in its response, which must then
       stay off the port for 4 more cycles: 3 + 4 = 7. A release entry's slot
       is named by no later response, so 4 cycles after the push cover the
       response that last named it. A pin of 6 cycles gives the same margin to
       requests that matched the entry at issue.
   * - Write-back buffer
     - 4 set images per bank
     - At one new set every other cycle, the single macro port does one read
       and one write per new set and is fully used, so the buffer only has to
       absorb bursts. Four images let a bank take four new sets back to back
       before it falls to one every two cycles.
   * - Cells
     - about 82,000, 12,000 um2
     - One sign-off run fits about 110,000 synthesized cells on ASAP7 in one
       level, so the estimate uses 75% of that. Keeping all registers through
       synthesis adds about 5%. If the first synthesis gives more than
       105,000 cells, the single level is reconsidered.
   * - Threshold voltage mix
     - SLVT at most 25% of cells
     - LVT is the main flavor. RVT is used where slack allows.
   * - Register access
     - at most 4 ``reg_clk`` + 4 ``clk`` cycles (about 44 ns)
     - From the edge that registers ``csr_req``, the request waits up to one
       ``clk`` cycle for the first synchronizer flop and two more for the
       synchronizer, and the access takes one. The acknowledge then waits up
       to one ``reg_clk`` cycle, two for its synchronizer and one for the
       output register.
   * - Register crossing
     - 0.9 ns each way, no hold check
     - The address, write data and read data cross without synchronizers.
       They are held stable while the request and the acknowledge pass their
       two-flop synchronizers, at least two periods of the receiving clock.
       A bound of one core period on the wire and logic of each crossing
       path, in both directions, is therefore enough.

Write-through mode
------------------

The register ``CONTROL`` at 0x005 holds the bit ``WRITE_THROUGH`` (interface,
sections Register port and Write-through mode), and ``ID`` reads revision 2.
The mode lets the firmware send every new page straight to flash, for example
while the host streams large sequential writes that would otherwise evict
useful pages, without losing what is cached or queued.

- ``swc_csr``: ``write_through`` is a core-domain register, reset by the core
  reset, written by the write strobe at 0x005 from bit 0 of the held write
  data, and read at 0x005.
- ``swc_bank``: each bank registers the bit twice, as a relay
  (``write_through_relay_q``) and a copy beside its lookup
  (``write_through_q``). Neither has a reset, like the bank's registered
  thresholds. The core reset clears the source, and the sweep after reset
  outlasts the two cycles that the copy takes. The relay lets the bit cross
  the die from the hub to the farthest tile (about 400 um) in two legs of one
  cycle each.
- ``swc_victim``: a WRITE miss takes no way while the bit is set. The bit
  joins the condition under which a miss in a hot set or with an empty mask
  takes no way, so every other effect of a miss (counters, hot state,
  merge into a queued victim, statistics) stays as it is.
