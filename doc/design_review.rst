Roseburg-SWC design review
==========================

The architecture was reviewed before any RTL was written, by working concrete
cases through it cycle by cycle and recomputing its budgets. Only faults that
could be shown with a failing case were kept. Each row gives that case, its
severity, the change that the specification now makes (or why none is made),
and the run that covers it. Rows R1 to R12 come from the first review, and
R13 to R18 from a second reading of the revised architecture. Rows R19 to R25
concern release 1.2's write-through mode: R19 and R20 come from a review of
the change and of the plan of its gates before the RTL was written, and R21 to
R25 are the change's own cases. Rows R26 to R28 are faults of release 1.2's
RTL, each shown with a failing case at the ports, and mended in release 1.3.
No requirement was eased to close any of them.

Severity is critical where data or a slot can be lost or given to the wrong
page, or where the design cannot be built as planned. It is major where a
stated behavior or rate is missed, and minor where the loss is throughput in
a corner case. A bench run is named by its plusargs. The bench's own checks (one response per
request in order, the 4-cycle slot rule, no slot released twice or while a
FLUSH entry may read it, no dirty sector lost) run in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - FLUSH P queues an entry that leaves slot S with the way and marks P
       clean. While ``flush_ready`` is low, INVALIDATE P, or a WRITE that
       picks clean P as its victim, frees the way and releases S. The buffer
       manager gives S to page R, and the back end then programs R's data as
       P.
     - A ``flushed`` bit in each way, set by FLUSH and cleared by
       INVALIDATE. INVALIDATE answers ``BUSY`` while an entry of the page is
       queued. A freed way with ``flushed`` set hands its slot over with an
       empty-mask entry instead of releasing it.
     - Murphi message model. Bench ``+test=flush`` (FLUSH then INVALIDATE, and
       FLUSH then a clean eviction, with ``flush_ready`` low).
   * - R2
     - critical
     - WRITE P misses and is answered with slot S. The command processor
       starts copying the sectors into S only after it samples the response.
       One cycle later WRITE Q evicts dirty P, so S reaches the back end
       before the data has arrived, and the back end may free S while the
       host is still writing into it.
     - The rule in Slot ordering of the integration notes. The buffer manager
       locks a slot when it samples a response that names it, and the engine
       names a slot on the flush or release port no earlier than 4 cycles
       after that response (ordering rule 6).
     - Murphi message model, with the data arrival as a separate event.
       Bench ``+test=flush`` and every run (4-cycle check on each flush entry and release, WRITE
       P and an evicting WRITE Q one cycle apart).
   * - R3
     - critical
     - A set is hot for stream 2, which holds P with dirty sector 3. Stream 2
       rewrites sector 3 and gets ``BYPASS``. The new data goes to flash while
       the way keeps the stale dirty copy, and a later flush writes the old
       data over it.
     - Only write misses are bypassed. A write that hits merges in place, in
       a hot set too.
     - Bench ``+test=replacement`` (make a set hot, rewrite a dirty sector of the hot
       stream, then READ_CHECK and FLUSH against the reference model).
   * - R4
     - major
     - Quota was reserved for each WRITE at issue, so a stream at its quota
       stopped even on writes that would hit, and the in-order port stalled
       behind it. At quota minus one, same-set writes ran at 0.25 to 0.33 per
       cycle, and the outcome depended on timing in a way that no model could
       state.
     - A stream may allocate while its occupancy plus its WRITEs in flight is
       below its quota. This is decided at issue and carried with the
       request. A write that may not allocate still issues and can hit,
       replace one of its stream's ways or be bypassed. Lowering a quota only
       blocks new allocations.
     - Bench ``+test=replacement`` (same-set writes at quota and at quota minus one, at
       least 1.0 per cycle, a hit then a miss 1 and 4 cycles apart, a quota
       write below occupancy in mid-traffic).
   * - R5
     - major
     - ``rst_n`` falls just before an edge at which ``host_req_valid`` and
       ``host_req_ready`` are both high. The requester counts the request as
       taken, the core drops it, and no response comes. Configuration flops
       behind a clock gate that is disabled in reset get no edge and stay
       unknown.
     - The ready outputs and ``csr_ack`` are gated by the asynchronously
       asserted reset. Clock-gate enables are forced on during reset.
     - Bench ``+test=reset_core`` and ``+test=reset_register``, four-state reset check (each reset just before an edge in a handshake on
       each port). Four-state simulation with no control output unknown
       after reset.
   * - R6
     - major
     - A core reset lands while the register side is synchronizing the
       acknowledge, which then captures cleared read data and completes. A
       register-side reset during the sweep clears the held address and data
       while the core still sees the request, so the core writes a value that
       was not sent.
     - The core side clears its acknowledge and read data only after it has
       seen the request fall, and its read-data register has no reset. The
       register side's address and data holding flops have no reset. No
       register is cleared by reading.
     - Bench ``+test=register_sweep`` (each reset swept across all offsets of a read and of
       a write to a known non-zero register).
   * - R7
     - major
     - WRITE P fills slot S1. WRITE Q evicts P and queues its entry at S1.
       WRITE P to sector 0 then misses and allocates S2. READ_CHECK P now
       needs two slots, and with repeats up to eight.
     - A write miss on a page whose dirty victim is still queued takes the
       entry's slot back (``RECLAIM``) and cancels the entry, so a page has at
       most one copy in the block.
     - Murphi pipeline model. Bench ``+test=flush`` (this sequence with
       ``flush_ready`` low, READ_CHECK against the model).
   * - R8
     - major
     - The host issues to banks 0, 1, 0, 1 and the back end to 1, 0, 1, 0,
       each request to a new set. Each request needs a read and a write of a
       single-ported row, the write-back buffer is full after four cycles,
       and throughput falls to about 1.0 per cycle.
     - None in the design, because the limit comes from the single-ported
       macros. The specification states it, specifies 2.0 per cycle only for
       requests on different banks that see a new set at most every other
       cycle, and the adversarial pattern is measured as contention.
     - ``+test=workload``: ``FIGURE dual_issue_ops_per_cycle`` (at least 2.0,
       measured 2.000) and ``FIGURE alternating_bank_ops_per_cycle``
       (reported, 2.000).
   * - R9
     - major
     - Stream A owns three idle ways of a set and stream B owns one, through
       which it thrashes eight pages. B does own a way, so the handoff counter
       does not count and A's ways stay with A. Without a window, rare misses
       add up until a busy way is evicted. A hot stream also kept its
       ownership.
     - Both counters count all write misses within a window of accesses, as
       CT1 and CT2 do in section 4.3 of the block-pinning paper. When a set
       becomes hot, the hot stream loses ownership of its ways in the set.
     - Bench ``+test=replacement`` against the reference model (B thrashing, sparse misses, a hot
       set checked for ownership).
   * - R10
     - critical
     - The first outline (295 x 292 um with 133 um arms) could not hold eight
       banks. Eight 256x128 macros side by side need 133.8 um with no room
       for logic, two rows of them need 168 um of height against 160 um, and
       rotated macros put their M4 pins against the layer direction.
     - Upright macros in bank tiles of about 58 x 92 um, packed as a hub
       strip, a row of four tiles and two rows of two in the west arm. The
       bounding box is about 240 x 340 um with a 28% notch (specification,
       Floorplan).
     - Floorplan-only run that places all 24 macros by script, checks the
       placement and globally routes their nets before the outline is
       frozen (run records floorplan_check and outline_freeze). Floorplan
       check in CI (orientation, pin sides).
   * - R11
     - major
     - Host writes that evict dirty ways on banks 0 to 3 and back-end FLUSHes
       on banks 4 to 7 push two entries per cycle into a flush queue that
       drains one. After about 8 cycles issue falls to 1.0 per cycle.
     - None in the design, because the back end takes one entry per cycle.
       The drain rate is stated, the dual-issue mix pushes at most one entry
       per cycle into each queue, and the drain-bound mix is measured as
       contention.
     - ``+test=workload``: ``FIGURE queue_bound_ops_per_cycle`` (reported,
       1.030).
   * - R12
     - minor
     - With 14 of 16 flush entries full, same-set write hits reserve a flush
       and a release entry at issue and run at 0.5 to 0.67 per cycle,
       although they push nothing.
     - Queues of 24 entries, 16 in normal use and 8 for the reservations of
       requests in flight.
     - Bench ``+test=flush`` (queues held nearly full by ready low, same-set write
       hits at 1.0 per cycle).
   * - R13
     - critical
     - A host READ_CHECK of P answers ``HIT`` with slot S, and the command
       processor starts reading the sectors from S. One cycle later WRITE Q
       evicts clean P and releases S, and the buffer manager gives S out
       again before the read has finished.
     - The buffer manager also locks the slot when it samples a READ_CHECK
       response. The 4-cycle rule covers any response that names a slot
       (ordering rule 6), and a flush entry moves to its port no earlier than
       7 cycles after it was pushed (a release entry 4).
     - Murphi message model. Bench: the 4-cycle slot rule in every run, and ``+test=flush``.
   * - R14
     - critical
     - WRITE Q evicts dirty P and pushes its entry at its return. WRITE P,
       issued one cycle later on the same bank, took its view of the flush
       queue at issue, before that entry existed. At lookup it found neither
       the way nor the entry and allocated a second copy of P.
     - Each bank keeps a record of the queue changes (push, cancel, merge)
       made by its last three lookups and adds them to the view taken at
       issue (specification, Pipeline).
     - Murphi pipeline model. Bench ``+test=flush`` (WRITE Q and WRITE P one to
       three cycles apart on one bank).
   * - R15
     - critical
     - P's dirty victim is queued with old data in sector 3. WRITE P to
       sector 3 misses and cannot take a way. The plan held such a write at
       issue, but whether it can take a way is only known at lookup, so it
       was answered ``BYPASS``. The new sector went to flash first and the
       queued entry then programmed the old one over it.
     - A write that misses and cannot take a way merges its mask into the
       page's queued hand-over entry and answers ``QUEUED`` with that entry's
       slot. The entry then programs the new sectors as well.
     - Murphi message model. Bench ``+test=flush`` (merges into a queued victim).
   * - R16
     - critical
     - A hand-over entry of P is offered on the flush port. WRITE P takes its
       slot back at lookup in the same cycle as the back end takes the entry.
       The way and the back end now both hold the slot, and the back end
       frees it once it has programmed the data.
     - An offered entry is not changed or withdrawn. A request whose page
       matches the offered entry, or the oldest entry once it is ready to
       move (R28), is held at issue until the back end has taken it. An entry
       is not moved to the port while a request of its page is in flight.
     - Murphi message model. Bench ``+test=flush`` (offered entry held with ``flush_ready`` low) and the pin check in every run.
   * - R17
     - critical
     - FLUSH P queues an entry for sectors 0 and 1 with slot S, and WRITE Q
       then evicts P with sector 2 dirty, which queues a hand-over entry for
       S. WRITE P takes S back. The way got only the hand-over entry's and the
       write's sectors, so sectors 0 and 1 vanished from the block's view, and
       with ``flushed`` clear S could be released while the first entry still
       had to read it. READ_CHECK looked at one entry only and missed them as
       well.
     - ``RECLAIM`` adds the sectors of the page's queued FLUSH entries to
       the way's valid sectors and sets ``flushed`` while one of them is
       queued. READ_CHECK ORs the masks of all queued entries of the page.
     - Murphi message model. Bench ``+test=flush`` (flushed sector found after a reclaim).
   * - R18
     - major
     - A core reset arrives while ``flush_valid`` is high. Only the ready
       outputs and ``csr_ack`` were gated by the reset, so at the edge on
       which the queue was cleared the back end could still take the offered
       entry, and that entry could be corrupt. The response and release
       valids had the same gap.
     - ``host_rsp_valid``, ``be_rsp_valid``, ``flush_valid`` and
       ``release_valid`` are gated by the asynchronously asserted reset too.
     - Bench ``+test=reset_core`` (``rst_n`` just before an edge with each valid output
       high). Four-state reset check (``make check-xprop``).
   * - R19
     - critical
     - The write-through bit goes from the register beside ``u_csr`` to each
       bank's copy in one cycle. To bank 6's copy, about 400 um away, through
       the spare INVx1 and two spare BUFx2, the estimate at SS was 858 ps of
       the 900 ps period before derate, setup and uncertainty, and the INVx1
       drove its 185 um trunk with a 490 ps edge against the 320 ps limit.
     - Each bank registers the bit twice, in a relay placed about halfway and
       in a copy beside its lookup, so each leg is about 200 um and is driven
       by a spare buffer. The bit reaches the banks two cycles after the
       register write, far inside the two cycles after ``csr_ack`` that the
       interface allows.
     - ECO record eco-1.2 (timing of the joined paths) and the whole sign-off
       run of the ECO'd layout (slack and electrical checks).
   * - R20
     - minor
     - With write-through mode on, a WRITE that misses in a set with an
       invalid way is answered ``BYPASS`` by the interface, but the
       specification's WRITE steps took the invalid way (``ALLOC``) and its
       handoff rule took the LRU way. A model written from those steps would
       flag every write-through miss.
     - WRITE step 1 and the handoff rule name the mode: the miss takes no
       way, and the handoff counter counts and saturates without clearing.
     - Bench ``+test=write_through`` (model built from the specification).
   * - R21
     - critical
     - In write-through mode, WRITE P misses while P's dirty victim is queued
       for the flush port. Answered ``BYPASS``, the command processor sends
       the new sectors to flash, and the queued entry, programmed later,
       overwrites them with the older data.
     - Such a miss merges its sectors into the queued entry and is answered
       ``QUEUED``, as in a hot set. It never answers ``RECLAIM``, since that
       takes a way.
     - Bench ``+test=write_through`` (victims held queued with
       ``flush_ready`` low while the mode is on).
   * - R22
     - major
     - ``CONTROL`` is written while WRITEs are in flight on both ports. A
       request that read the mode at issue and again at lookup could take no
       way and still count a reclaim, or the reverse.
     - Each request reads the mode once, in its lookup cycle, where its way
       is chosen. A request in flight at the change sees the old or the new
       value as a whole, and one issued two cycles after ``csr_ack`` sees the
       new value.
     - Bench ``+test=write_through`` (WRITEs in flight at every change; the
       model accepts either value for each such request, one value each).
   * - R23
     - major
     - ``rst_n`` arrives while ``CONTROL`` is 1, or during the access that
       writes it. The banks' relay and copy have no reset, so after the
       reset a bank could bypass while ``CONTROL`` reads 0.
     - The core reset clears ``CONTROL``, and the relay and copy follow it
       within two cycles, well inside the 256-cycle sweep during which no
       request is taken. An access cut by the reset is performed again after
       the sweep, as for every register.
     - Bench ``+test=write_through`` (core reset with the mode on) and
       ``+test=reset_core``. Four-state reset check of the patched RTL
       (``make check-xprop-eco``).
   * - R24
     - minor
     - Revision 1 answered 0 at 0x005 as an unmapped address and 1 in
       ``ID``. Firmware that finds ``CONTROL`` by the revision would take a
       release 1.1 block for one with the mode.
     - ``ID`` reads revision 2. Revision 1 is documented as having no
       ``CONTROL``.
     - Bench ``+test=errors`` (register map) and ``+test=register_sweep``
       (``ID`` across resets).
   * - R25
     - major
     - Bits 0 and 1 of the read data take the new register and the new
       revision at the read-data register's input, the late end of the read
       mux. With an inverter and a NAND2 on bit 1 the ECO's first layout left
       18.8 ps of setup at SS on that path, from ``address_q[0]``.
     - Bit 1 takes one AO22 beside the register instead, and the read-data
       gates take the spares nearest to it before the rest of the change.
     - ECO record eco-1.2 (timing of the joined paths).
   * - R26
     - critical
     - A register write is acknowledged, and ``rst_n`` pulses low for 2 to 10
       ``clk`` edges before the requester's next ``reg_clk`` edge, or
       ``reg_clk`` stops while ``rst_n`` is low. ``csr_ack`` was gated by the
       reset pins alone, and the acknowledge flop clears only at a ``reg_clk``
       edge, so the requester sampled ``csr_ack`` at 1 after the release and
       ended the access. The register then read its reset value.
     - ``csr_ack`` is also gated by the register side's two reset
       synchronizers, which hold from the assertion until the second
       ``reg_clk`` edge after the release. The access waits and is performed
       after the sweep.
     - Bench ``+test=reset_ack`` (both reset pins, reset widths from 2
       ``clk`` edges, ``reg_clk`` running and stopped).
   * - R27
     - critical
     - A ``rst_n`` pulse that spans no rising ``clk`` edge. The ready and
       valid outputs were gated by the pin alone, and the flops behind them
       clear at the first edge after the release, so a transfer could
       complete at that edge: a request taken and then dropped by the
       reset, or an entry handed over while the core clears it.
     - The ready and valid outputs are also gated by the core's reset
       synchronizer.
     - Bench ``+test=reset_ack`` (a short pulse on each of the six outputs).
   * - R28
     - major
     - Requests of a page at most 6 cycles apart (READ_CHECKs, WRITE hits,
       or INVALIDATEs retried at once after ``BUSY``). Each pinned the page's
       flush entry at the head of the queue for 6 cycles, and a request was
       held at issue only once the entry was unpinned, so the entry and every
       entry behind it never reached the port.
     - Once the oldest entry is 7 cycles old, a request of its page is held
       at issue whenever the port can take the entry, pinned or not, so the
       pins run out and the entry moves within 7 cycles.
     - Bench ``+test=flush_pin``. Pipeline model (bound on a ready head
       entry, ``make model``).

The budgets were recomputed in the same review and held: the lookup path
takes about 690 ps of the 900 ps period, a lookup takes 5 of the 6 allowed
cycles, the block draws about 105 mW, and the cell count fits one sign-off
level. Their derivations are in the specification, sections Power and Sizes
and margins.
