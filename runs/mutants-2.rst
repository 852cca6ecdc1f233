Mutant run mutants-2
====================

Eight mutants survived the bench in the whole sign-off run full-3. Directed
checks were added to three existing runs of the bench, and the function
checks ran again (``signoff run signoff/roseburg_swc.toml --only
design,bench,mutants -j 4``, output folder ``mutants-2``) on commit 12f40d2.
The seed is the default one, so the draw is that of full-3, and both lists
hold the same 54 mutants under the same numbers. The run took 13 minutes.

Cause and fix
-------------

No run gave one bank a new set in consecutive cycles for long, so a bank's
write-back buffer never held more than one dirty image when it wrote back.
The mutants in the buffer's age rows (17 in bank 1, 90 in bank 2) make two
entries look oldest at once, and the mutant in the image clock gate of
entry 3 in bank 2 (112) needs all four entries in use. ``+test=ordering`` now
gives every bank 16 new sets back to back, from the host and then from both
ports, and reads every page back. A lost image shows there as a MISS for a
page just written::

    port 1 request op=2 lpn=000486c1 (bank 1 set 72) mask=ff stream=0 slot=0 issued at 863
        expected HIT valid=01 dirty=01 slot=187 queued=0 spare=0 op=2 rsv=0
        seen     MISS valid=00 dirty=00 slot=0 queued=0 spare=0 op=2 rsv=0

Mutant 30 clears slot bit 5 in the host's view of flush queue entry 14 only.
The host reserves the lowest free entry, and ``+test=queues`` queued eight
victims, which filled entries 0 to 7. It now queues 16, and the RECLAIM of
the victim in entry 14 answered slot 216 where the model had 248.

Mutant 103 counts every back-end event that names stream 11 as a loss of a
way. Only an INVALIDATE that keeps its way names the owner without a loss, and
no run sent one to a stream-11 page. ``+test=queues`` now sends every stream's
dirty page an INVALIDATE, which keeps all sectors, and reads the stream's
occupancy after it (``register 11b reads 00000000, model 00000001``).

Results
-------

=======  =======  ==================================  =========  ===================
Mutant   Draw     Place                               full-3     mutants-2
=======  =======  ==================================  =========  ===================
17       all      ``swc_bank.sv:360``, bank 1         survived   caught, ordering
18       all      ``swc_release_queue.sv:66``         survived   survived
24       all      ``swc_flush_queue.sv:118``          survived   survived
30       all      ``swc_flush_queue.sv:150``          survived   caught, queues
90       control  ``swc_bank.sv:360``, bank 2         survived   caught, ordering
103      control  ``swc_stream_table.sv:89``          survived   caught, queues
110      control  ``swc_stream_table.sv:93``          survived   survived
112      control  ``swc_bank.sv:376``, bank 2         survived   caught, ordering
=======  =======  ==================================  =========  ===================

Mutant 9, which hung in full-3, is now caught by ``+test=ordering`` too. The
verdict lines of mutants-2, with the survivor notes cut short::

    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 674 s
    SIGNOFF PARTIAL roseburg_swc (not signed off): 3 passed; not run: ...

and its two mutant items:

=======  ====================  ====================
Item     full-3                mutants-2
=======  ====================  ====================
all      26 of 30 caught       28 of 30 caught
control  16 of 20 caught       19 of 20 caught
=======  ====================  ====================

The 12 runs of ``make bench`` take 6.0 s together in Verilator, well inside
the 40 s that the bench may use.

Left open
---------

Mutants 18, 24 and 110 change no output under any input sequence, and the
testbench document gives the reason for each (Roseburg-SWC testbench, section
"Mutants no port sequence can catch"). In short, 18 only delays the age
restart of an entry that cannot reach the head before its age saturates, 24
compares a cancel target on the back-end lane, which never cancels, and 110
only clocks a register that then loads its own value. They stay survivors,
because the check's proof did not settle them within its time.

This run left out coverage and the gate-level runs of the bench, which the
next whole run repeats. In Poppy only ``+test=ordering`` and
``+test=queues`` were run, and both passed.
