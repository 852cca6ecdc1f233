Release 1.3: two RTL faults mended
===================================

Release 1.2's RTL had two faults. Both are mended in one change of the RTL,
laid out again by the flow (release 1.3); no ECO. This record gives each
fault's cause, the mend, and the bench runs before and after it.

Acknowledge after a short reset
-------------------------------

Cause. ``csr_ack`` was ``ack_q && reg_rst_n && rst_n``. The register side's
``ack_q`` clears only at a ``reg_clk`` edge while its synchronizer of
``rst_n`` (or of ``reg_rst_n``) is asserted. When a reset pin went low just
after ``csr_ack`` rose and came back before the requester's next ``reg_clk``
edge (2 to about 10 ``clk`` edges at a 10 ns ``reg_clk``), or while
``reg_clk`` was stopped, the stale ``ack_q`` drove ``csr_ack`` again once the
pin was high. The requester took it at its next edge and ended the access; a
write was lost to the sweep, and a read returned the value from before the
reset.

The same cause stood on the core side: the two request ready outputs and the
four valid outputs were gated by the ``rst_n`` pin alone, and the flops behind
them clear at a ``clk`` edge. A core reset pulse between two ``clk`` edges
(0.2 ns in the bench) left them high at the next edge, so a transfer could
complete on flops that had not cleared.

Mend. ``csr_ack`` is also gated by the outputs of the register side's two
reset synchronizers (``!reg_rst && !reg_core_rst``); ``host_req_ready``,
``be_req_ready``, ``host_rsp_valid``, ``be_rsp_valid``, ``flush_valid`` and
``release_valid`` are also gated by the core synchronizer's output
(``!rst``). A synchronizer's output asserts with its pin and holds until the
second edge of its clock after the release, by which edge the flops behind
it have cleared.

Flush entry kept from the port
------------------------------

Cause. The oldest flush queue entry moved to the port only once it was 7
cycles old and unpinned, every request of its page granted at issue pinned it
for 6 cycles, and a request of the page was held at issue only once the entry
was already movable, that is unpinned. Requests of the page no more than 6
cycles apart therefore renewed the pin before it ran out, and the entry, with
every entry behind it, never reached the port. An INVALIDATE of any queued
page then answered BUSY for ever, also when the back end sent it again as soon
as it saw BUSY (6 cycles apart).

Mend. A request of the page is held at issue once its entry is the oldest and
7 cycles old and the port register can take it, pinned or not
(``head_ready`` in place of ``movable`` in the hold term). Pins from before
run out within 6 cycles and the entry moves at the next edge. The
specification's rule (Flush queue and release queue), its list of reasons to
wait at issue (Pipeline) and the cycle-level protocol model state the
repaired rule; the model asserts that a ready oldest entry with a free port
moves within 3 of its cycles.

Bench runs
----------

Two runs were added to ``tb/runs.txt``: ``+test=reset_ack`` (each reset just
after ``csr_ack`` rises on a write and on a read, ``rst_n`` for 2 to 11 and 50
``clk`` edges and ``reg_rst_n`` for 0.5 to 9 ns, with ``reg_clk`` running and
stopped, then a 0.2 ns core reset while each ready or valid output is high)
and ``+test=flush_pin`` (input A with READ_CHECKs of P on either port and host
WRITE hits of P every 1 to 6 cycles for 1,500 cycles, INVALIDATE of Q every 50;
input B with INVALIDATE of P sent again right after each BUSY). "Before" is
the RTL of commit 8312e1e with the new bench, "after" the RTL of release 1.3;
both in Verilator 5 at a 900 ps ``clk``, ``+error_limit=1000``.

============================================  ==============================  ==============================
Case                                          Before                          After
============================================  ==============================  ==============================
write, core reset of 2 to 11 edges            written value lost: reads 4     written value in force
                                              (HANDOFF_THRESHOLD, not 9) and
                                              0x20 (WINDOW, not 0x45)
read, core reset of 2 to 11 edges             value from before the reset     reset value
                                              (9, not 4)
core reset of 50 edges, ``reg_clk`` stopped   ``csr_ack`` sampled 1 at the    waits, done after the sweep
                                              first edge
register-side reset of 0.5 to 9 ns            ``csr_ack`` sampled 1 at the    waits; requester starts again
                                              first edge
0.2 ns core reset, each ready or valid        output high at the next         low
output high                                   ``clk`` edge
``+test=reset_ack``                           BENCH FAIL, 177 errors          BENCH PASS
input A, 18 cases (3 request kinds, N = 1     P and Q offered 1,505 to 1,509  P and Q offered 11 to 14 edges
to 6)                                         edges after their push, i.e.    after their push; 1 BUSY and
                                              after the traffic stopped; 30   29 HIT of 30 INVALIDATEs of Q
                                              of 30 INVALIDATEs of Q BUSY
input B                                       300 of 300 BUSY; P offered      2 BUSY, then HIT; P offered
                                              1,800 edges after its push,     12 edges after its push
                                              when the retries stopped
``+test=flush_pin``                           BENCH FAIL, 56 errors           BENCH PASS
other 13 runs                                 pass                            pass
============================================  ==============================  ==============================

The bound that ``+test=flush_pin`` holds each entry to is 15 edges after the
push for the oldest entry and 23 for the one behind it (``tb/README.rst``);
the largest measured is 14. The workload's figures are unchanged: lookup 5
cycles, same-set operations 1.000 per cycle, dual issue 2.000 per cycle
(``+test=workload``, on the RTL and in sign-off's bench).

Each new check was seen to fail with the term that it guards taken out of a
scratch copy of the mended RTL: ``!reg_core_rst`` and ``!reg_rst`` in
``csr_ack``, ``!rst`` in each of the six ready and valid outputs in turn, and
``head_ready`` turned back into ``movable`` in the hold; all nine were caught
(``tb/README.rst``, table of checks). In Poppy both new runs fail on the RTL
of 8312e1e (each stopped at its tenth error) and pass on release 1.3's.

Protocol model
--------------

``make model`` on the repaired rule: the message model and the pipeline model
finish with no error; the pipeline model's variant with the old hold (switch
``READY_HEAD_HOLDS`` off) stops on the new assertion, and ``make
model-counterexamples`` fails unless every variant stops on an error
(``doc/protocol_model.rst``).

What stays open
---------------

- No document states a minimum ``rst_n`` pulse width. A pulse much shorter
  than a gate delay may reach some gated outputs and not the synchronizer's
  asynchronous input; the bench tries 0.2 ns only, and the RTL simulation has
  no delays.
- A WRITE held at issue behind its page's oldest flush entry may be answered
  BYPASS once the back end has taken the entry, before that entry's data is
  programmed. No document orders a BYPASS against the programming of an entry
  that was already taken. The window existed before for the offered entry and
  is now up to 6 cycles wider.
- A request held at issue blocks its in-order port for up to 6 more cycles
  than before while the oldest entry's pins run out. The workload's figures do
  not move, since its traffic does not repeat a page at the head of the
  queue.
- The paths from ``rst`` (the synchronizer) to the six gated outputs are
  timed as ordinary paths with no exception and are met.
