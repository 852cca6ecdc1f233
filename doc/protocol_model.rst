Roseburg-SWC protocol models
============================

The engine's protocol is checked with two small Murphi models, apart from the
RTL. The message model applies whole requests to one set and
follows every slot and every sector version through the flush queue, the back
end, the release port and the buffer manager. The pipeline model runs one bank
cycle by cycle and checks that each lookup sees the newest set image and the
true flush queue. Both are checked with rumur, outside CI, by ``make model``.
``make model-counterexamples`` rebuilds each model with one of its rules
dropped or changed and fails unless every such variant stops on an error.

Message model
-------------

``murphi/message.m`` holds one set of two ways and two pages that collide in
it, with two sectors a page. A WRITE (from the host) or a READ_CHECK, FLUSH,
INVALIDATE or READ_CHECK (from the back end) is issued and later applied
whole, in issue order. The model keeps the rules of the Operations and
Freeing a way sections as written: merge in place on a hit, RECLAIM and the
QUEUED merge on a page with a queued dirty victim, FLUSH entries that leave the
slot with the way and set ``flushed``, INVALIDATE answering BUSY, and hand-over
entries with an empty mask. The flush queue is a FIFO with an offered entry
that never changes, and a request whose page matches it is held at issue.

Around the engine the model has a buffer manager with a pool of slots, a
command processor holding one spare slot, and a back end that takes the
offered entry, reads its slot, programs flash and frees hand-over slots. The
sector data's arrival in its slot is an event of its own after the response,
and the buffer manager's per-slot lock holds back any back-end read or reuse
of a slot until the copy has landed. BYPASS data travels to the back end as
another event.

Version numbers are not modelled. Every copy of a sector (a slot, a pending
copy, bypass data in transit, flash) carries the page it belongs to and a bit
that says whether it is the newest version the host has written. A WRITE
response clears that bit on every older copy of its sectors. This keeps the
state finite without bounding the number of writes.

The victim of a WRITE miss is chosen freely among both ways or none. That
covers every outcome of the replacement order, the handoff and hot-set
counters and the quota, so streams, owners and the pseudo-LRU bits are left
out. They cannot change which slot or sector goes where.

Pipeline model
--------------

``murphi/pipeline.m`` is one bank at the edges of the Pipeline section: issue,
bank entry, lookup and return. Two pages live in two sets. At bank entry a
request reads the single-port SRAM if its set is not in flight, and otherwise
is marked for forwarding, which leaves the port free to write back the oldest
buffered image. At lookup it takes the newest image from the lookup register
or the write-back buffer (cut to two images). The lookup register's image moves
into the buffer one edge later, coalesced by set. Issue waits for buffer space
and for queue reservations. It also waits while the request's page matches the
offered entry, or the oldest entry once that entry is old enough to move and
the port is free, pinned or not.

The flush queue has three entries with their age and pins. A request takes its
queue view and pins its page's entries at issue. A lookup may push an entry for
any page, or cancel or merge into an entry of its own page, and the change
reaches the queue at return. The bank keeps a record of the last three
lookups' changes, and an entry moves to the port only when it is 4 cycles old
and unpinned. The back end takes an offered entry in any cycle. A pin lasts
3 cycles, from issue to return, and no request pins the oldest entry once it
is ready, so its last pin runs out within 3 cycles and it moves at the next
edge. Each entry counts the cycles in which it is ready at the head, the port
is free and it does not move, and the model asserts that the count stays
within 3.

Checks
------

==============================================  ========  ===================================================
Property                                        Model     Form
==============================================  ========  ===================================================
Every slot has exactly one owner                message   invariant over pool, spare, ways, hand-over
                                                          entries (queued and taken), release queue
A FLUSH entry's slot stays with its page        message   invariant while the entry is queued or unread
No copy lands in a slot the page gave up        message   assertion at data arrival
One copy of a page, one slot per page           message   invariants over ways and queued entries
A lookup finds the newest copy of each sector   message   invariant, and assertion on every READ_CHECK
Flash is programmed in order                    message   assertion, flash never goes from newest to older
Flash holds the newest data once drained        message   invariant when nothing is queued, in flight or dirty
The block can always drain                      message   liveness, from every state
Queue never overflows, offered entry unchanged  both      assertions
Lookup uses the newest image of its set         pipeline  assertion at lookup
Queue view plus record equals the queue         pipeline  assertion at lookup
A ready oldest entry moves within 3 cycles      pipeline  assertion on the entry's count of cycles
                                                          kept from a free port
No state without a successor                    both      rumur's deadlock check (stuck)
==============================================  ========  ===================================================

Results
-------

Both runs use 4 threads, rumur's C compiled with ``-O2 -mcx16``.

=========  =========  ===========  ========  =======
Model      States     Rules fired  Run time  Result
=========  =========  ===========  ========  =======
message    2,582,914  10,947,661   113 s     no error
pipeline   86,019     721,863      2 s       no error
=========  =========  ===========  ========  =======

The message model's run includes the liveness pass, which takes about half of
its time. The first version of the message model (a flush queue of three, two
requests in flight, four slots, two copies and two back-end items) was still
growing past 50 million states after 30 minutes, so it was cut down to the
sizes in the next section.

What the models leave out
-------------------------

The message model was cut to fit five minutes. It has a flush queue of two
entries and a release queue of two, one request in flight at a time, three
slots, one pending data copy, one bypass transfer and a back end that holds
one entry at a time. Requests of the two ports therefore never overlap in
flight in this model. Their overlap is covered by the pipeline model, which
issues a request every cycle. The message model applies each request
atomically, so the 4-cycle rule between a response and the flush or release
port is not checked here. It belongs to the pipeline and to the testbench.

The pipeline model does not compute replacement or data. A lookup's queue
change is chosen freely, so it covers more behaviour than the bank has. The
write-back buffer holds two images instead of four, and it has two sets, one
page each. Two pages in one set, reservations of the release queue and the
hub's round-robin arbiter are not modelled.

Neither model has resets, the register port, quota writes or the sweep.

Decisions
---------

The specification left the following open, and the models take these
readings.

* "Flagged entries' masks" in the RECLAIM rule are read as the masks of the
  page's queued FLUSH entries. Without them a READ_CHECK after a RECLAIM would
  send the reader to flash for a sector that a queued FLUSH entry has not
  programmed yet.
* The back end sends INVALIDATE for a page only after it has read every FLUSH
  entry of that page that it has taken. The interface says it reads the
  sectors and then sends INVALIDATE. A back end that takes two FLUSH entries of
  a page and invalidates after reading the first would release the slot under
  the second. This rule belongs in the integration rules.
* A request pins its page's entries from issue until it returns, including the
  return edge. With pins dropped one edge earlier the entry can be offered at
  the edge at which the returning request cancels it.
* The write-back buffer is written in arrival order, so "oldest" is the image
  that entered first.
* The command processor issues no WRITE while it still has bypass data on its
  way to flash. The model's single bypass transfer enforces this. Without it a
  later WRITE of the page can reach flash through a flush entry before the
  earlier bypass data does, and the engine cannot order the two. The
  specification should state this as a rule of the command processor.

Counterexamples
---------------

Each counterexample below is replayed by ``make model-counterexamples`` and
should become a directed test in the testbench.

**Empty-mask WRITE loses its spare slot** (message model,
``EMPTY_WRITE_TAKES_NO_WAY``). The command processor takes spare slot S, and
WRITE P with an empty mask misses and takes a way. The way gets valid = dirty
= 0 and slot S, and the response says ``spare_taken``. A way with no valid
sector is invalid, so S now has no owner and never comes back. A RECLAIM of an
empty-mask hand-over entry by an empty-mask WRITE ends the same way. The
interface's sentence that a WRITE with an empty mask still allocates on a miss
should change. The proposed rule is that a WRITE miss with an empty mask takes
no way. It answers QUEUED if the page has a queued dirty victim, and BYPASS
otherwise, and the spare stays with the command processor. The model checks
this rule.

**Back end reads a slot before the host's data has landed** (message model,
``SLOT_LOCK``). WRITE P (sector 0) allocates slot S, and FLUSH P pushes an
entry that the back end takes before the copy into S has finished. The back
end then programs whatever S held. This is the case that the buffer manager's
per-slot lock exists for, and the model passes with it. The specification
needs no change, but the lock must be in the integration rules with the 4-cycle
separation.

**Forwarded image written back and dropped** (pipeline model,
``WRITEBACK_KEEPS_FORWARDED``). Requests to sets 0, 0, 1 and 0 issue on four
consecutive edges. When the fourth reaches bank entry, set 0 is in flight only
as the second request's image in the write-back buffer, so the fourth is marked
for forwarding. The SRAM port is free, and it writes back the oldest buffered
image, which is that one, and drops it from the buffer. At lookup the fourth
request finds set 0 neither in the lookup register nor in the buffer. The
newest image is in the SRAM, which it did not read. The proposed addition to
the Pipeline section is that the write-back never takes the image of the set at
bank entry, which stays buffered until that request has used it. The model
checks this rule.

Two more variants confirm that the queue rules are tight. Without pins
(``PINS``) and with a minimum age of 3 cycles instead of 4, an entry becomes
offered at the same edge at which a returning request cancels it. So the
queue view needs both the pins and an age of at least 4 cycles.

**Oldest entry kept from the port** (pipeline model, ``READY_HEAD_HOLDS``).
Without the hold behind a ready oldest entry, a request of its page issues
while the entry is pinned and pins it again. A lookup pushes an entry of page
1, which is ready 3 cycles after it reaches the queue. Requests of page 1
issue 3 cycles apart, with requests of page 0 between them, so each pins the
entry before the previous pin has run out. The entry stays at the head of a
free port for a fourth cycle and the assertion fires. Requests that keep
coming at that spacing keep the entry, and every entry behind it, from the
port for ever.

Neither model checks ordering rule 6, the distance between a response that
names a slot and that slot on a port, because the message model applies whole
requests and the pipeline model carries no slots. A randomized test of the hub
found a ``QUEUED`` response whose entry reached the port 1 to 3 cycles later.
The RTL therefore holds a flush entry 7 cycles after its push and keeps a pin
for 6 cycles after issue, which the specification now states. The model still
runs with 4 and 3, which covers the queue view but not that rule.

The RECLAIM rule that sets ``flushed`` only if a FLUSH entry of the page is
still queued was also checked. The back end may already have taken such an
entry and still be reading the slot. The rule holds anyway, because a RECLAIM
always leaves a dirty sector (with a non-empty write mask), and only a FLUSH
can clean it, which sets ``flushed`` again. A variant that carried ``flushed``
on the hand-over entry found no error in the full state space, so it was
dropped.
