Debrecen-XRU specification
==========================

Debrecen-XRU is the X-mask response reconstruction unit of the tester channel chip. Every core cycle it takes one scan shift beat from the capture front end, compares it with the expected response, and works out which internal scan chains of the device under test can explain the failing compactor outputs. For each failing beat it logs the first three such chains, and for each pattern it records which chains were observed at all. The block is one flat hardened level, ``xru``, in IHP SG13G2, closed twice: stepping A on the full outline and stepping B with a full-height strip taken off the east edge.

What is seen at the ports, the command and record formats and the outcome of every request are given in the interface document ("Debrecen-XRU interface"). This document describes how the block is built to meet it.

Design and data flow
--------------------

A beat enters on the west port with 64 observed compactor outputs, 64 expected values and 64 X flags. The input register computes the fail vector, and the fail and X vectors (128 bits) are broadcast to the chain slices across the middle of the block. Each slice holds 64 chains. It keeps their bits of the active mask, forms each chain's candidate and observed term, ORs the observed terms into the pattern's accumulator, and reduces its candidates to its first three and a count. A merge stage combines the slices' results into the beat's first three candidates and an overflow flag. The record builder writes a header word and a chain word into the log SRAM, which the east port drains on ``log_clk``.

For example, chain 130 reaches outputs 2, 5 and 9. If outputs 2 and 5 fail, output 9 is X and the chain's mask bit is 0, chain 130 is a candidate for that beat. If output 9 had passed instead, it would not be, because a chain that fails must fail on every output it reaches unless that output is X.

At the last beat of a pattern the accumulator moves to the drain words. The drain writes the map into a ring in the two observability SRAMs, and the south port streams it out.

The masks come from the north port. The pattern memory controller loads mask seeds into four seed SRAMs, schedule entries into the idle one of two schedule SRAMs, and the tap register. A commit makes the loaded bank active. The sequencer walks the active bank and stages the next entry and its seed. The expander grows the seed into a shadow mask, which is copied into the active mask at the scheduled shift.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - kind
     - func
     - shift
     - use
   * - ``clk``
     - clock
     - 7.14 ns (140 MHz)
     - 20 ns (50 MHz)
     - core, and the write side of every SRAM
   * - ``log_clk``
     - clock
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 20 ns, in phase with ``clk``
     - log SRAM read port and the east port
   * - ``rst_n``
     - reset, active low
     - asserted asynchronously, in the command unit and the sequencer at a ``clk`` edge, released through a synchronizer in ``clk``
     - held at 1
     - core domain
   * - ``log_rst_n``
     - reset, active low
     - asserted asynchronously, on the core side at a ``clk`` edge, released through a synchronizer in ``log_clk``
     - held at 1
     - log domain
   * - ``scan_en``
     - test input
     - 0
     - 1
     - scan enable, and the test enable of every clock gate
   * - ``test_mode``
     - test input
     - 0
     - 1
     - bypasses the reset synchronizers

There are two modes, ``func`` and ``shift``, each with its own constraint file. In ``shift`` the tester drives both clocks at 50 MHz in phase, and they are timed together. Setup uncertainty is 0.21 ns on ``clk`` and 0.30 ns on ``log_clk`` in both modes, and hold uncertainty is 0.05 ns. Setup is checked at the slow corner (1.08 V, 125 C) and hold at the fast corner as well.

Paths between the two clocks in ``func`` are bounded by ``set_max_delay -ignore_clock_latency`` of 7.0 ns, with ``set_false_path -hold``. The bound is below the ``clk`` period, so the bits of a crossing word arrive within one period of the faster clock of each other. Both reset ports get an input delay on ``clk`` of 40% of its period, the test ports' share, so that the flops that sample them in ``clk`` are timed. Their wire to the synchronizers is bounded by the same 7.0 ns, and hold is not checked on it.

Resets
~~~~~~

Each reset is released through a two-stage reset synchronizer in its own clock. The log reset clears the log side at once, because its assertion is asynchronous, and the core reset clears most of the core at once as well. What each reset does at the ports is given in the interface document, section "Resets".

Every core unit that drives a memory's pins, or data that the log memory takes, is the exception in the core. A pin that moved between edges could write a row that the reset must keep: a seed or schedule row, or a row of a record that the log side is still sending (interface document, "Core reset alone"). These units therefore take the core reset through two flops in ``clk`` (``u_memory_reset``, ``memory_rst_n``), so that their registers, and with them those pins, change only at the second or third ``clk`` edge after ``rst_n`` falls. They are the command unit and the sequencer (seed and schedule memories), and the record builder, the extractor's S4 register and the input register's pattern number, which the counter and event records carry (log memory). ``pm_ready`` still falls at once, because its register is cleared by the core reset's own synchronizer, and after a reset it rises only once the command unit has left its own reset, which its register takes as data. The record builder's unit clock enable also clears at once, and the record queue and record state keep their clock from their own state until their reset.

The core side learns of a log reset through two flops in ``clk`` as well (``u_log_edge_reset``, ``log_edge_rst_n``). Two library AND cells combine it with the core reset, so that every register on the core side that the log reset clears sees it at the same edge, just after the second ``clk`` edge that samples ``log_rst_n`` low. ``link_rst_n`` (with ``core_rst_n``, which asserts at once) clears the admission register and the log FIFO's pointer request, so ``cap_ready`` falls and no record is handed to the log side as soon as the core reset is asserted. ``write_rst_n`` (with ``memory_rst_n``) clears the record queue, the counter and event record state and the rest of the log FIFO's core side, which drive the log memory's write port. ``cap_ready`` and every register that takes a beat therefore see the log reset at the same edge. The log side learns of a core reset through the flush request's synchronizer (see "Log FIFO crossing").

Each reset must be held low for at least 30 ns. The length is set by the other domain's synchronizer. A 30 ns pulse spans three ``log_clk`` periods and a little over four ``clk`` periods, so at least two edges of the slower clock sample it with full setup and hold margin, even when the samples at both ends go metastable. The other domain therefore always sees the reset and starts its part of the flush, and the two flops in ``clk`` that carry each reset to the units above always pass it on.

The flush handshake itself does not have to finish inside the reset. A core reset leaves the core with its flush request set, and the request stays set until the log side's acknowledge arrives through its synchronizer. The log side answers only after it has finished the record on its east port, which takes as long as ``log_ready`` is held low. No fixed reset length could cover that wait, so the core holds ``cap_ready``, dumps and FIFO writes until the acknowledge instead.

Units and pipeline
------------------

The parameter ``CHAINS`` (a multiple of 64 from 384 to 640) sets the number of internal chains. It was 512 for the first synthesis and is 384 now. How the value was chosen is described under "Sizes and margins".

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``xru_ingress``
     - input register, pattern and shift counters, fail and X vectors, admission (``cap_ready``)
   * - ``xru_cmd``
     - north input and holding registers, command parser, tap register, seed and schedule writes
   * - ``xru_sequencer``
     - walks the active schedule bank, stages the next entry and its seed, commit handling
   * - ``xru_expander``
     - 64-bit generator, shadow mask fill, swap control
   * - ``xru_chain_slice``
     - ``CHAINS/64`` copies of 64 chains each: shadow and active mask words, candidate and observed terms, accumulator and drain words, first three candidates and count of the slice
   * - ``xru_extract``
     - merges the slices into the beat's first three candidates, count and overflow flag
   * - ``xru_record``
     - record builder, record queue, 64 fail counters, counter dump, log write port
   * - ``xru_log_fifo``
     - log SRAM FIFO between the clocks, pointer crossings, flush handshake, east output register
   * - ``xru_obs_store``
     - writes pattern maps into the observability ring and streams them south
   * - ``xru_sram_*``, ``xru_clock_gate``, ``xru_sync``, ``xru_reset_sync``, ``xru_reset_edge_sync``
     - wrappers for the SRAMs, clock gates and synchronizers

A beat that has been taken moves one stage each cycle and never stalls. All flow control is done by admission at the west port.

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - S0
     - input register (194 bits). The beat's fail flag (any bit of ``(resp ^ exp) & ~xmask``) is computed here for admission.
   * - S1
     - fail and X vectors (128 bits) and the beat tag (pattern, shift, first, last)
   * - S2
     - candidate and observed vectors in the slices, formed with the active mask. Accumulator update.
   * - S3
     - first three candidates and a saturating count in each slice
   * - S4
     - merged first three, count and overflow. The header word goes to the log write port from here.
   * - S5
     - chain word register, written to the log SRAM in the next cycle

The candidate term is one cycle from the S1 registers to the S2 register. The active mask changes only at the edge where a beat enters S1, so each beat's terms always use its own mask.

Admission
~~~~~~~~~

The log write port takes one word a cycle and a failing beat needs two. A beat loaded into S0 at edge t has its header written at edge t+5 and its chain word at t+6 when the port is free. A record that finds the port busy waits in a short queue. The chain word must be written within 8 edges of the load, because the front end's stop-on-fail counter is sized for that.

The admission register ``admission_open`` drives ``cap_ready``. When it is computed at edge k, the beat loaded at edge k, if one is loaded, and the beat that it would admit at edge k+1 have not been judged yet, so both are taken as failing. ``admission_open`` is set only if the beat at k+1 would still have its chain word written by edge k+9. Whether a beat is loaded at k depends on ``cap_valid`` and ``cap_ready``, so the register's input has paths from ``cap_valid``, and from ``cap_first`` through ``cap_ready``, which have what the west budget leaves (see "Timing margins"). ``cap_ready`` itself still depends only on ``admission_open``, ``start_block``, ``cap_valid`` and ``cap_first``.

For example, take failing beats at edges 0, 1 and 2 with the port idle. Beat 0 writes its words at 5 and 6. Beat 1 would write its header at 6, finds the port busy, and writes at 7 and 8. Beat 2 writes at 9 and 10. A beat at edge 3 would need 11 and 12, and 12 is past 3+8 = 11, so ``cap_ready`` is low in the cycle before edge 3. Beat 4 then fits (header 11, chain 12), and from there on one beat in two is taken while every beat fails. Failing beats at least two beats apart flow at one beat a cycle, because their words follow each other on the port without waiting.

One gate follows the register. ``cap_ready`` also falls, in the same cycle, when a pattern start is offered that the sequencer could not judge at the coming edge (see "Masks and schedule"). The gate only ever removes a take, so the rule above holds for every beat, starts included, and every chain word is written within 8 edges of its beat's take. The path from ``cap_valid`` and ``cap_first`` through the gate to ``cap_ready`` has what the west budget leaves on both sides, 7.14 - 2.9 - 2.9 - 0.21 = 1.13 ns, so the gate is placed beside the west pins with ``admission_open`` and ``start_block`` near it.

Log FIFO reservation
~~~~~~~~~~~~~~~~~~~~

``cap_ready`` also needs room in the log FIFO. At edge k the core counts free words against its synchronized copy of the read pointer and needs two words for each beat in S0 to S5, two for each queued record, and two for each of the beats loaded at k and k+1. Counter records (33 words) and event records (one word) reserve their words through the same count before they are written. The synchronized read pointer lags the true one by a few cycles, so the count errs on the safe side.

``cap_ready`` is also low:

* while the mask for the next beat is not complete,
* while a pattern end is in flight and the drain words are busy, or the observability ring could fill,
* while a counter dump or an event record is pending or being written,
* during either reset and until the flush handshake is done,
* while no bank is active (after reset, or after an underrun, until a commit is processed).

Throughput
~~~~~~~~~~

At one beat a cycle the block compares 64 bits × 140 MHz = 8,960 Mb/s. The log drains one word per ``log_clk`` cycle, 100 million words a second, and a failing beat needs two, so the east port sustains 50 million failing beats a second. Against 140 million beats a second that is one failing beat in 2.8. At one failing beat in three the east port is 93% busy, and the log FIFO absorbs bursts. Denser failures fill the FIFO and are throttled by the reservation above. The sustained workload therefore uses failing beats at least two beats apart and at most one in three, mask changes at least eight shifts apart and patterns of at least 16 shifts, and it must print a compared rate of at least 8,960 Mb/s.

Counter record tags
~~~~~~~~~~~~~~~~~~~

Release 1.4 (ECO 1) tags the counter record so that a reader of the log can tell its data words apart and see that a counter record went missing. The fields and their rules are given in the interface document under "Counter record and fail counters". The record builder already counts the record's words in ``special_word``, so a data word's index is the ``pair`` that selects its two counters. The sequence number is held in two new registers, ``counter_sequence``, which advance on ``counters_clear``, the same enable that clears the fail counters after the last data word is written. A record that a log reset cuts short therefore keeps its number when it is written again. The dump request is acknowledged at the same edge (``dump_ack`` is ``counters_clear``), so a log reset comes either before the clear and the end of the dump or after both. The registers are cleared by ``rst_n`` with the counters, and not by ``link_rst_n``, because a log reset must not hide a whole record that it discarded.

Release 1.4 made the change in metal on release 1.3's layouts, with spare cells (see "Metal-only change (ECO 1)"). The change is kept as three patches in ``eco/``, which ``make eco-sources`` applies to copies of ``rtl/``, ``model/`` and ``tb/`` in ``build/eco/src``, and it fails if a hunk does not apply exactly. Every layout of release 1.6 is synthesized and laid out from those patched copies, so the two registers are ordinary scan flops there. ``make signoff-function`` runs the sign-off command's function checks on the patched copies, ``make signoff-function-base`` the lock, design and bench checks on ``rtl/`` without the patch, and ``make eco-probes`` the RTL probes and the model self-test on the patched copies.

Log FIFO crossing
-----------------

The log SRAM is a FIFO of 256 words. The record builder writes port A on ``clk`` and the east port logic reads port B on ``log_clk``. The core keeps the write pointer and the log side the read pointer, each 9 bits (8 address bits and a wrap bit).

The log side may only see whole records, so the write pointer that it sees moves only at record boundaries. A boundary can move the pointer by 1 (event record), 2 (failure record), 33 (counter record) or more, when several records finish between two updates. A Gray count is safe to synchronize only while it moves by one step at a time. A jump of two already changes two bits (0 to 2 is 000 to 011 in Gray code), so a synchronizer could capture a value between the old and the new. We therefore pass the boundary pointer as held data with a request and acknowledge. The core copies the pointer into a holding register and toggles a request. The log side synchronizes the request, takes the held value, which has been steady since before the request changed, and toggles an acknowledge back. Only when the core has seen the synchronized acknowledge does it load the next boundary. A round trip takes about three edges of each clock, roughly 50 ns, and carries every record finished since the previous one, so it delays the log a little but does not limit its rate. A flag, set when a record's last word is written and cleared when its boundary is loaded, tells the core that a boundary waits, so the holding register is never compared with the write pointer.

A core reset withdraws the request at once, while the log side may still see it through its synchronizer for up to two ``log_clk`` edges and take the held value. The holding register therefore has no reset and changes only when the core loads a boundary, which it does only after the acknowledge of the previous one, so the log side takes either the last boundary handed over or none. Nothing is handed over after the reset's assertion, and a record that the log side has started ends within the last boundary that it took. The records that the core side writes in the edges before its own reset lie behind that boundary and go with the flush.

The read pointer moves by one word per transfer. It crosses as a Gray count through a two-flop synchronizer in ``clk``, and the core uses the synchronized value for the free-word count.

A flush request goes from the core to the log side and a flush-done acknowledge comes back, each through a two-flop synchronizer. The core sets the request when it leaves its own reset, and when it sees a log reset through its synchronizer, after it has cleared its write pointer and the records of beats not yet written. The log side, once it has sent the rest of any record already started on its port and is itself out of reset, clears its read pointer and its copy of the write pointer and returns the acknowledge. Until the core sees the acknowledge it writes nothing into the FIFO and keeps ``cap_ready``, dumps and event records held. The log side keeps ``log_valid`` low from the start of its flush until the handshake is done.

Masks and schedule
------------------

The generator is a 64-bit Galois register driven by the tap register (the step is given in the interface document, section "Mask generator"). It computes two steps a cycle, so a mask of ``CHAINS/64`` words is filled in ``CHAINS/128`` cycles, which is 3 cycles at 384 chains, 4 at 512 and 5 at 640. Each slice holds its shadow word and its active word. The shadow is copied into the active mask at the edge where the beat of the scheduled shift enters S1.

The sequencer reads the next entry of the active bank, then its seed from the seed SRAM given by index[9:8] at address index[7:0], and keeps both in staging registers. The fill starts from the staged seed at the swap edge, and the sequencer then fetches the entry after it. The shadow is complete 4 cycles after a swap at 512 chains, and the next entry and seed are staged in about the same time, so mask changes eight shifts apart never wait. Changes closer than that hold ``cap_ready`` low until the shadow is ready. Sequencer reads take priority over north writes on a seed SRAM. A new tap value is used from the next fill that starts after it is written. The expander steps with the live tap register, so the command unit holds a ``TAPS`` data word while a fill starts or runs, and every fill steps with one tap value.

A commit does not act at once. It stays pending until the first ``cap_first`` beat taken after the edge at which it was processed, and at that beat the banks switch. Until then the old bank runs to the end of the running pattern, so that pattern keeps all of its mask changes. Only the old bank's entries for later patterns are dropped, and those of the running pattern too when a restart ends it early. While a commit is pending, the north port holds schedule writes and further commits until two cycles after the switching beat, so the bank being read and the bank just committed cannot be written.

To keep the switch free of bubbles, the new bank's first mask is prepared during the old pattern. While a commit is pending, the sequencer looks at the old bank's next entry after each swap. When that entry starts a new pattern, or the old bank has no entry left, it stages entry 0 of the new bank instead and fills the shadow with its mask while the running pattern finishes. If the commit arrives after the old bank's next-pattern entry has already been staged, that entry and its shadow are dropped and entry 0 of the new bank is fetched in their place. Both cases cost no beat when the running pattern's remaining changes are at least eight shifts apart. A commit processed between one pattern's ``cap_last`` and the next ``cap_first`` lowers ``cap_ready`` for about ten cycles while the new mask is prepared.

A pattern start is judged at the edge where it is taken, from the west port's framing bits, and the block takes a start only when it can judge it there. After a ``cap_last`` the admission rule holds ``cap_ready`` low until the next start's outcome is known and its mask is ready. A restart, or a start after beats outside a pattern, can come at any beat, and it then often finds its entry still on its way through the slots, the entries of a mismatched pattern still being skipped, or its mask still filling. The sequencer therefore makes the same prediction for any start at every edge and registers it as ``start_block``. The flag is clear only if at the next edge slot 0 will hold a first entry with at most one fill cycle left, or an entry without ``first`` (a mismatch), or the bank will have run out (an underrun), judged on the new bank while a commit is pending. While ``start_block`` is set, ``cap_ready`` is low in every cycle in which ``cap_valid`` and ``cap_first`` are high. An assertion in the sequencer states that no start is taken with its outcome unknown, so the record builder's deadline assertion covers starts like any other beat.

A refused start stays on the port, because the front end must keep a beat on offer until it is taken, and the sequencer relies on that. ``start_refused`` records that a start was refused at the last edge, and while a commit is pending it ends the running pattern for the old bank as a ``cap_last`` would. The old bank's entries left in the slots are dropped, the fetch turns to the new bank, and the new bank's entry 0 is read and filled while the start is refused. Without this a restart that interrupts a pattern with entries still to come would never be taken, because those entries hold the slots until the switch. A start taken while a commit is pending switches banks at its take, and a commit processed at the take or later applies from the next ``cap_first``. Such a start is only taken with a new bank's entry in slot 0, and the slots hold entries in fetch order, so at the switch no old entry is left in them and the fetch already points at the new bank. Two assertions in the sequencer state this, and the sequencer keeps no logic for a switch that finds the slots or the fetch behind.

The refusal is longest in two cases. A switch to a bank whose entry 0 has not been read yet is taken F+6 edges after the first edge o at which the start could have been taken, where F is the fill time above, ``CHAINS/128`` cycles rounded up. That is 9 edges at 384 chains and 11 at 640. ``start_refused`` is set at o, the fetch pointer turns to the new bank at o+1, the schedule SRAM is read at o+2 and its entry registered at o+3, the seed SRAM is read at o+4 and registered at o+5, the fill starts at o+6, and the start is taken F edges later. A commit processed at c while a start is refused restarts this count from c, and the start is taken by c+F+6. Only a start that finds a commit waiting is refused for F+6 edges, and ``commit_waiting`` keeps the command unit from processing a second commit until the switch. A commit therefore lengthens only a refusal that waits for a fill after a beat that applied an entry, which ends by o+F, so no refusal outside a skip lasts more than 2F+5 edges (11 at 384 chains, 15 at 640), apart from a start that waits for a commit after an underrun or a reset. The other case is a start offered while a mismatch skips entries. The first two skipped entries are already in the slots at the mismatching start's take m and go at m+1 and m+2. Every later one still passes the seed stage, so the skip proceeds at one entry every three cycles, and for n skipped entries the start is taken at m+3n-2 at the end of the bank or at m+3n+F-2 on a first entry. The mismatch's own event record holds ``cap_ready`` low until m+10 at the earliest, which decides short skips. For a full bank at 384 chains the start is taken at m+766 after 765 edges refused, and a commit processed on the last of them makes it 773. The testbench's restart runs see refusals of up to 9 cycles for a switch and 7 cycles for a start offered while a mismatch skips six entries. The refusal probe (see "Verification") drives each longest case and checks that it is taken exactly at its bound. The interface document gives the bounds in section "Refused pattern starts".

Without a pending commit, a pattern start with no entry left in the active bank is an underrun, and a pattern start that meets an entry without ``first`` is a mismatch. Both are described in the interface document, section "Which mask a beat uses".

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - use
   * - seeds
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 × 118.78
     - 1,024 seeds of 64 bits, bank index[9:8]
   * - schedule
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - 416.64 × 118.78
     - two banks of 256 entries, one active and one idle
   * - observability
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 × 118.78
     - ring of pattern maps, words 0 to 3 in one and 4 to 7 in the other at 512 chains (64 maps)
   * - log
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 702.83 × 136.97
     - FIFO, port A written on ``clk``, port B read on ``log_clk``

The sizes are from the kit's LEF views, and the nine macros cover 0.754 mm². Each macro sits behind a wrapper that ties the ``*_DLY`` pins to 1, the BIST pins to 0 and the bit masks to 1. The macros' pins are on Metal2 along one long edge, their supply pins on Metal4, and they block Metal1 to Metal4.

Read data arrives 5.15 to 5.29 ns after the clock at the slow corner. Every SRAM output therefore goes straight into a register placed at the macro's pins, and the SRAM clock pins may take early skew to widen that path.

Clock gating and power
----------------------

The targets are:

* idle standard-cell power at most 15% of full load, where idle means clocks running, no valid input and configuration held,
* at least 90% of flops behind clock gates,
* clock insertion delay at most 2.7 ns at the slow corner.

The idle target comes from the tester head, where hundreds of these chips idle through index time and the cooling is sized for that state. In idle, the power that remains is mostly clock tree, so we gate close to the root.

Every register group with an enable is behind a clock gate (``sg13g2_slgcp_1`` in ``xru_clock_gate``, with its test enable on ``scan_en``). Each unit behind S0 also has one unit gate near the root, with an enable taken straight from a register, so that the whole tree below it is silent in idle. ``xru_ingress`` and ``xru_cmd`` must take a word at any edge where their ready is high, so they have no unit gate. Their register gates take the port handshake as enable, and their trees stay on in idle and count against its budget. No register has more than two gates in series, which keeps the insertion delay within 2.7 ns.

At full load a third of the beats fail, and several register groups are read only for a failing beat. These take a failing-beat enable of their own in place of their stage's valid enable:

.. list-table::
   :header-rows: 1

   * - registers
     - unit
     - enable
     - read by
   * - ``s2_candidate``
     - ``xru_chain_slice``
     - ``s1_valid && s1_failing``
     - the slice's first three candidates and count
   * - ``s3_index``, ``s3_index_valid``, ``s3_count``
     - ``xru_chain_slice``
     - ``s2_valid && s2_failing``
     - the merge
   * - ``s4_chain``, ``s4_count``, ``s4_overflow``
     - ``xru_extract``
     - ``s3_valid && s3_failing`` (the unit gate)
     - the failure record, pushed into the queue or written as a header
   * - ``s2_pattern``, ``s2_shift``
     - ``xru_record``
     - ``s1_valid && s1_failing``
     - the S3 tags
   * - ``s3_pattern``, ``s3_shift``
     - ``xru_record``
     - ``s2_valid && s2_failing``
     - the S4 tags
   * - ``s4_pattern``, ``s4_shift``
     - ``xru_record``
     - ``s3_valid && s3_failing``
     - the failure record, as above

A passing beat has no candidates, because a candidate needs a failed output, and it writes no record, so these registers keep the last failing beat's values and nothing reads them in between. In the slices and the record builder each of these gates sits behind the unit gate beside the stage gate that it splits from, so no register gains a third gate in series. Everything that a passing beat also uses stays on its valid enable: the observed terms, the accumulator and drain words, the S1 vectors and tags, the fail counters, the valid bits, ``s2_first``, ``s2_last``, ``s3_last`` and the ``s2_failing``, ``s3_failing`` and ``s4_failing`` tags. For example, in a 16-shift pattern whose only failing beat is shift 3, the observed terms and the accumulator still take shifts 4 to 15, so the map shows chains observed only there, while the candidates, the merge and the pattern and shift tags are clocked once.

The sequencer's beat flags, slot valid bits and read and seed state have no load enable. Most of them can take a new value in any cycle in which a beat, a fetch or a fill moves, and in idle none of them changes. Each of the two groups below is clocked through a gate whose enable is the change of the group, the OR over its registers of the next value XOR the present value, where the next value is the expression that the register loaded on the ungated clock. An edge is skipped only when no register of the group would change, so every register holds the same value after every edge as before, nothing changes at the ports, and in idle both gates stay shut. One register was changed to make this hold in four-state simulation. ``seed_busy_bank`` loaded the schedule word's seed bank at every edge, which is unknown until the schedule memory is first read, and an unknown bit in the enable made the whole group unknown in the netlist's simulation. It now loads only with the move into slot 1 and holds otherwise. It is read only while ``seed_busy`` is set, in the cycle after that move, so its value there is as before.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_flag_gate``
     - ``swap_flag``, ``block_flag``, ``switch_flag``, ``event_flag``, ``event_underrun``, ``block``, ``underrun``, ``start_block``, ``start_refused``, ``slot0_valid``
     - ``flag_change``, a change of any of them
   * - ``u_slot_gate``
     - ``read_busy``, ``read_bank``, ``slot2_valid``, ``slot2_bank``, ``slot1_valid``, ``slot1_seed_ready``, ``seed_busy``, ``seed_busy_bank``, ``expand_enable``, ``seq_event_valid``
     - ``slot_change``, a change of any of them

Both gates take ``clk`` directly, so these registers sit behind one gate. The first group's next values come late in the cycle from the west port's framing bits, and these registers had the least setup slack in the sequencer. The gate's enable has less time than their D pins, because the gate's clock arrives ahead of the registers' clock and the XOR and OR tree adds its own delay. That group therefore has a gate of its own, so that a timing problem on its enable can be dealt with apart from the slot state, whose registers had far more slack. Sign-off's timing has not yet been run on these enable paths.

The expander's unit gate is one of two exceptions to an enable straight from a register: its enable is ``expand_enable | fill_valid``. ``expand_enable`` comes from the sequencer and starts a fill, and ``fill_valid`` keeps the gate open for the rest of the fill. The OR is safe there. The gate is latch-based (``sg13g2_slgcp_1``), so it samples its enable only while ``CLK`` is low, and both inputs are registers that change just after a rising edge, so the OR has settled long before the latch opens. ``fill_valid`` is itself clocked by the gate's own output, so it can only change on an edge that the gate lets through. Sign-off's timing of run 18 on extracted parasitics gives the enable path at the gate's ``GATE`` pin a setup slack of 4.535 ns at the slow corner (from ``fill_valid``) and a hold slack of 0.622 ns at the fast corner (from ``expand_enable``), in both modes.

The merge's unit gate is the other exception. Its enable is ``s3_valid && s3_failing``, two registers of the record builder that change just after a rising edge, so the AND has settled before the gate's latch opens, as the OR above does. Sign-off's timing has not yet been run on this enable path.

The clock tree is built by the tree builder and then changed by the clock tree stage in four ways, each because the tree builder's choice runs in idle or is larger than its load needs:

* A chain of single-load delay buffers right above a clock gate, which the tree builder adds to balance a gate with a short branch, is moved below the gate, so that it stops with the gate. The gate's registers keep their arrival.
* The chains of delay buffers above the SRAMs' clock pins and above leaf buffers that drive only synchronizer stages are removed. The SRAMs' read paths, which bind, gain the time, and their address and data have several nanoseconds to spare. A synchronizer's first stage samples another clock, and its second stage gains by launching early.
* A leaf buffer that drives only registers becomes ``sg13g2_buf_4``, which meets the slew limit at the fanout of 8.
* Every other tree buffer becomes the smallest size whose delay at its load, from straight-line fits to the slow corner's tables, is within 40 ps of its present one.

These steps kept the insertion delay within its limit in releases 1.0 to 1.2, but the top of the tree stayed the tree builder's, chosen anew for each placement. With the spare pool in release 1.2, B's tree builder ran the trunk through a branch point at the foot of the pin window, which raised B's ``clk`` insertion delay from 2.162 to 2.637 ns and its idle power from 1.743 to 1.863 mW, with nothing of the pool on the clock. Since release 1.3 the top of ``clk``'s tree is planned from the floorplan, as the next section describes. ``make power-split`` prints the split of the power by unit, register group and clock branch for the routed design, and ``make power-stage`` measures an earlier stage on its own netlist with the router's parasitic estimate.

Clock trunk
~~~~~~~~~~~

The ``clk`` trunk runs from a port buffer at the ``clk`` port's foot to one branch buffer for each region of the floorplan that holds clock sinks. Its cells are placed at planned places and fixed, and no later repair sizes or buffers them. The tree stage first lets the tree builder build both clocks' trees as before, then takes off the builder's levels above ``clk``'s clock gates, SRAM clock pins and ungated registers (114 buffers in A and 143 in B in run 27), builds the trunk, and has the tree builder build again on the regions' own nets alone. The trees below the gates stay as the first build left them, and ``log_clk`` keeps the builder's tree. Building once per listed net was tried first and put a second root under every gate, which made the trees below the gates deeper and took ``log_clk`` over its limit; the trial is in the run records.

The regions are found from the macros' places and the core, so the same script serves both steppings:

.. list-table::
   :header-rows: 1

   * - region
     - extent
     - sinks (A / B)
     - below the branch buffer
   * - seed
     - north of N2's top edge, from seed 0's west end to seed 1's east end (the seed channel and the window above it)
     - 12 / 12
     - the expander's unit gate on the branch and the rest on a tap buffer
   * - north
     - from N3's bottom edge to N2's top edge, from schedule 0's west end to the log SRAM's east end (the pin window and the gaps beside N3 and N2)
     - 12 / 14
     - a delay tap, with the tree builder's tree below it
   * - band west, band east
     - the core south of N3, split at the core's centre
     - 30 / 29, 44 / 43
     - unit gates on the branch (7 west, 1 east), the rest on a tap buffer
   * - SRAM rows north, middle, south
     - the clock pins of N1 and N2, of N3, and of S1
     - 4, 3, 2
     - the branch buffer alone

The sinks are the clock gates, ungated registers and SRAM clock pins that the builder's first tree had above its gates. A gate joins the region where its registers stand, at their mean place, because the tree builder places a gate beside its registers. The expander's unit gate, whose registers straddle N2's top edge, can therefore join the seed or the north region. In release 1.6's layouts (run 27) it joins the seed region in both steppings, and the sink counts above are run 27's. A region of eight sinks or fewer, which the SRAM rows are, is driven by its branch buffer alone. The tree builder would give even three SRAM pins a root of its own and delay them to the registers' arrival (0.40 to 0.66 ns in the trial). On each net that it builds on, the tree builder adds a root buffer as the net's only load, and the tree stage takes that buffer out, so the branch or tap buffer drives the tree's first level itself.

.. list-table::
   :header-rows: 1

   * - cell
     - size
     - place in A, um
     - drives
     - reason
   * - ``clktrunk_root``
     - ``sg13g2_buf_16``
     - 959.04, 11.34
     - ``clk_trunk``: spine, band west, band east, SRAM row south
     - at the port's foot in the south window; 0.30 pF over 1.7 mm, where an ``sg13g2_buf_8`` is about 90 ps slower
   * - ``clktrunk_spine``
     - ``sg13g2_buf_16``
     - 959.04, 491.40
     - ``clk_spine``: seed, north, SRAM rows north and middle
     - above the port, level with the band's centre, so that no net runs from the port to the seed channel in one piece; 0.17 pF, 50 ps faster than an ``sg13g2_buf_8``
   * - ``clktrunk_band_west``
     - ``sg13g2_buf_16``
     - 594.72, 491.40
     - seven unit gates and the region's tap
     - centre of the west half; 0.18 to 0.20 pF
   * - ``clktrunk_band_east``
     - ``sg13g2_buf_16``
     - 1,764.48, 491.40 (B 1,553.28)
     - the record builder's unit gate and the region's tap
     - centre of the east half
   * - ``clktrunk_seed``
     - ``sg13g2_buf_16``
     - 928.80, 1,349.46
     - the seed region's tree
     - centre of the region, in the window above the channel
   * - ``clktrunk_north``
     - ``sg13g2_buf_4``
     - 1,033.44, 1,096.20
     - the north region's delay tap
     - centre of the region. The tree builder reaches this region's registers through a shallow tree, and with an ``sg13g2_buf_8`` the region came first in B, 0.334 ns before band west, over the bound below. The smaller size set the region back by 0.05 to 0.08 ns in the trial builds of release 1.3
   * - ``clktap_north``
     - ``sg13g2_buf_4``
     - 1,037.28, 1,096.20
     - the north region's tree, whose root from the tree builder is kept
     - a delay tap, since even behind the small branch buffer the region came first (see below)
   * - ``clktrunk_srams_*``
     - ``sg13g2_buf_8``
     - centre of each row's clock pins
     - 4, 3 and 2 SRAM clock pins
     - 0.12 to 0.21 pF over up to 1.5 mm of wire; the pins need to be early, not fast
   * - ``clktap_seed``, ``clktap_band_west``, ``clktap_band_east``
     - ``sg13g2_buf_8``
     - beside its branch buffer
     - the region's tree below its unit gates
     - 0.07 to 0.15 pF

Each place is the aimed point moved to the nearest free site of a row, clear of the macros, their halos, the other blockages, the spare pool and the trunk cells placed before it. Rows are searched by distance from the point and sites along each row by distance, so the place depends on the floorplan alone. Band east's and seed's branch buffers carry 0.04 to 0.09 pF in the routed layouts, where an ``sg13g2_buf_8`` would be 15 to 29 ps slower and save about 0.01 mW each. They were kept at the size with which the balance below was measured. The 150 MHz grade, whose idle power has less room, takes the ``sg13g2_buf_8`` (see "150 MHz grade").

In B the seed, north and SRAM regions are bounded by macros alone, so their branch buffers stand at A's places with A's sizes, as do the root and the spine. The band's halves are split at B's own core centre, so band west's branch moves 70 um and band east's 211 um west. Sinks join the branches by B's own placement. No trunk cell lies in B's strip or on a spare.

In the first layouts of release 1.6's RTL the north region's registers, behind the small branch buffer alone, came 0.41 ns (A) and 0.30 ns (B) ahead of band west's mean arrival at the slow corner, over the bound below in A and at it in B. Both steppings therefore put a delay tap (``trunk_delay_taps``, an ``sg13g2_buf_4``) between the north branch buffer and the region's tree. The tree builder's root below the tap is kept as one more stage of delay, where on the other taps the tree stage takes it out. The tap alone, without that root, left A 0.281 ns and B 0.322 ns apart. A region with eight sinks or fewer behind a delay tap would be driven by the tap directly, and how many registers stand in the north region follows the placement. On one of B's placements three sinks driven directly came 0.36 ns ahead of band west, and in A's first layout of release 1.8 eight, among them the port register ``u_cmd.pm_ready``, came 0.625 ns ahead of the port registers' mean (run 30). Every layout therefore names the north region in ``trunk_delay_tap_trees``, so its tap feeds the tree builder whatever the region holds.

The unit gates hang from their branch nets, so each one's arrival is its branch buffer's output plus the wire to it. Against half of 2.35 ns, the release's insertion target, the budget is 1.175 ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - region
     - branch output, A / B (ns)
     - latest unit gate, A / B (ns)
   * - band west (slices, observability store)
     - 0.486 / 0.483
     - 0.516 / 0.512
   * - band east (record builder)
     - 0.481 / 0.468
     - 0.484 / 0.471
   * - seed: expander
     - 0.670 / 0.661
     - 0.674 / 0.664

These are run 27's figures. The expander's gate, the latest, has 0.50 ns of the budget, so the tree stage's last step ("Unit gates still late") has nothing to do. If it ever finds a late unit gate on a branch net it leaves it there, since hanging it one level up would put it on the trunk, and the clock check then fails. It may still hang a late unit gate that is not on a branch net from the net above its driver.

Balance between the regions comes from the trunk's own design and from the tree builder's skew bound, which it keeps across all the nets that it builds on at once, and never from delay cells above the gates. Any delay that balancing needs goes below the gates, where the tree stage's first step moves the builder's delay chains. The mean register arrivals of the four register regions must stay within 0.30 ns of each other at both corners, the same bound that the tree builder keeps within a tree, so that a path between regions sees no more skew than one inside a region. The SRAM clock pins must arrive at least 0.30 ns before the mean register arrival, which the SRAM read paths rely on. ``make check-trunk`` and ``make check-trunk-b`` read each routed layout, print the trunk with every branch output's arrival, the regions' arrivals, the skew between regions and the SRAM pins' lead at both corners, and fail if a trunk cell is missing, moved or resized, drives anything but its planned branch, or a bound is broken. ``make check-trunk-fails`` must see it fail on a layout with one trunk buffer moved and on one with two branches swapped. In run 27 the regions are 0.172 ns apart in A and 0.154 ns in B at the slow corner (0.057 and 0.068 ns at the fast corner), and the SRAM pins lead the registers' mean by at least 0.940 ns in both steppings (0.374 and 0.373 ns at the fast corner).

Every trunk cell switches in idle. In release 1.3's layouts (run 22) the trunk's twelve cells took 0.50 mW of the idle power in A and 0.51 mW in B, of which the SRAM rows' three took 0.13 and 0.14 mW and count with the ungated sinks. The power split's class of clock buffers above the gates, which holds the rest of the trunk and the regions' trees down to the gates, was 0.755 mW in A and 0.721 mW in B, against 0.891 and 0.960 mW in run 20. The split was not measured on release 1.6's layouts.

Only synchronizers, valid and ready bits and the unit enables are ungated, about 50 flops out of about 5,900 by the count under "Sizes and margins". Idle power and the share of gated flops are measured on the routed netlist by the project's power script, with the activity of the sustained workload for full load and of an idle run. The insertion delay is read from the sign-off timing run.

Scan
----

There are 16 scan chains, with lengths within 5% of each other, and their ports and clocks are on the south edge. At about 5,900 flops a chain holds about 370 flops, and 5% is about 18 flops. The flops are swapped to scan flops after the floorplan, and the chains are stitched by location after global placement. A chain that passes from one clock domain to the other does so through a lockup latch, which is transparent while the clock is low. No chain ends on the first stage of a synchronizer, because that flop can go metastable in functional operation and would then drive ``scan_out`` directly. ``scan_en`` gets a buffer tree of its own. Stepping B keeps A's chains unchanged. Shift leaves the registers in states that the functional invariants do not allow, so every assertion in the RTL (sequencer, record builder and log FIFO) is disabled while ``test_mode`` is 1.

Floorplan
---------

The core of stepping A is 2,339.04 by 1,462.86 um, 1.6:1 with the long side east-west (derived under "Sizes and margins"). Stepping B is about 88% as wide, 2,057.28 um, a width derived below from its placed design. Every macro lies inside B's outline in both steppings, so the east strip holds only standard cells.

The macros sit in four rows. Three rows at the north keep the seed, schedule and log SRAMs together, and one row at the south holds the observability SRAMs, which leaves the middle band for the chain slices.

.. list-table::
   :header-rows: 1

   * - row
     - position
     - macros and orientation
   * - N1
     - north edge
     - seed 0 and 1, R0, pins facing south
   * - N2
     - below N1, across a 130 um channel
     - seed 2 and 3, MX, pins facing north. The channel holds the seed muxes and the generator.
   * - N3
     - back to back under N2
     - schedule 0 and 1 at the west, log SRAM at the east end of B's outline, R0, pins facing south
   * - S1
     - south edge
     - observability 0 and 1, MX, pins facing north

A pin window about 180 um wide runs down through N1, N2 and N3 between the west and east macros. It carries the north port, the generator's output and the schedule writes. The south window between the two observability SRAMs carries the south port, scan, clocks and resets. North and south pins stay west of 74% of A's width, which is 84.6% of B's width, so the rule that keeps them out of the eastmost 15% holds on both outlines. The west port enters the middle band near its vertical centre. The east port sits just under the log SRAM's row.

The middle band holds, from west to east, the input register and the fail and X vectors, the chain slices in two rows of four, then the merge, the record builder and the log FIFO control under the log SRAM. The 128 fail and X bits are broadcast across the slices, and the candidates are reduced inside each slice, so only about 25 bits a slice converge on the merge.

Power grid
----------

The standard-cell rails are on Metal1. TopMetal1 stripes run north-south, connect down to the rails and are the block's supply pins. Metal5 stripes run east-west across the core and over every SRAM to reach the macros' Metal4 supply pins. Over the SRAMs, Metal5 is also the only signal layer, so the stripes there leave tracks for the signals that cross the macros. Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

Beside the pin window the seed channel's rails take no stacked via up to the TopMetal1 stripes, from 100 um inside the seed SRAMs' ends to 30 um into the window, over the height of both seed rows. Every signal of the channel turns into the window there, and each stack takes the Metal3 track over its rail. With the stacks, global route ended B with 75 gcell edges over capacity in one column under the stripe at x = 760 um, and A with 2. Without them both end with none. Those rails are fed from the stripes farther along the channel, and the window's own rails from its inner stripes.

Static IR drop must stay within 3% on each rail, counted from the block's TopMetal1 pins. The drop in the chip's own grid adds to it and is the chip's share of its budget. For the analysis we assume that the chip's TopMetal2 straps cross our TopMetal1 stripes every 100 um, and we place the supply sources at those crossings. Chip integration must confirm this pitch, and the analysis is repeated if it differs.

Stepping B
----------

The requirements set the strip by the utilization that it brings, 48%. B keeps A's cells at A's repaired sizes and adds its own buffers, so its width is derived from its placed design and not scaled from A's. ``make b-width`` prints the whole number of sites that brings B's placed design, measured as the floorplan check measures it, nearest to 48.0%. It reads the starting netlist (A's routed netlist without buffers), B's detailed placement, the macro area and the core height:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the starting netlist
     - 667,882 um²
   * - cells placed, with B's repairs (+3.36%)
     - 690,337 um²
   * - macros
     - 754,327 um²
   * - core height
     - 1,462.86 um
   * - width for 48.0%
     - 2,057.42 um
   * - core width in sites of 0.48 um
     - 4,286 (2,057.28 um)
   * - strip
     - 587 of A's 4,873 sites (281.76 um)

The figures come from a build on 4,303 sites, the width that run 18's placement gave. On 4,286 sites B placed at 48.01% in run 19, and with the RTL of release 1.1 it places at 47.96% (run 20), where ``make b-width`` gives 4,283 sites, inside the band. With release 1.3's clock trunk B places at 48.09% on 4,286 sites (run 22), where ``make b-width`` gives 4,294 sites (48.004%), also inside the band. Release 1.6's B places at 48.07% (run 27). The committed width stays the one derived from the build before it, since the chip's floorplan holds it. The core is then 2,057.28 by 1,462.86 um and the die 2,077.36 by 1,484.20 um. The log SRAM ends at 87.5% of A's core width, so it stays inside. The few um of row between its halo and the new east edge are crossed by no TopMetal1 stripe, so the outline stage removes such rows.

B is a scripted change on A's routed database. The RTL, the constraints, A's stage scripts and the scan chains are unchanged, so ``make`` still rebuilds A's database exactly. B starts from A's routed netlist rather than from the stitched one, because A's setup repairs rebuild some logic cones and B must keep A's logic. The outline stage takes off A's fill, wires, clock tree and every buffer, cuts the die and the core back at the new east edge, and moves the east pins with the edge. North, south and west pins keep their coordinates, east pins keep their order and their offsets along the edge, and the macros keep their places and orientations. The power grid, placement, clock tree, repairs, routing and fill are then redone for B's outline, and every stage saves its database as in A. B's repairs may size cells and add buffers, but never rebuild logic or swap pins.

B has its own sign-off configuration with the same limits. Its frozen table compares B with A's routed database and keeps the logic, the ports and the order of the pins along each edge. Its own goal holds the die to B's outline. Sign-off proves B's final netlist equal to A's routed netlist, scan included, and the equivalence checker proves the same in ``make signoff`` with registers paired by name and no unknown value taken as either.

Spare cells
-----------

Both steppings carry a pool of unused cells in their base layers, so that a late fix can be made in metal and vias alone. The pool is laid out in groups. Every group holds one cell of each logic kind and its tie cells, and some groups also hold the clock kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in
     - why
   * - ``nand2``, ``nor2``, ``inv``, ``buf``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - every group
     - the design's commonest cells, at the drive that its logic mostly uses
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - every group
     - AND-OR and OR-AND functions in one cell
   * - ``mux2``, ``xnor2``
     - ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``
     - every group
     - a select or a compare, each of which would otherwise take three gates
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - every group
     - the cell that hold repair uses most, for a new path that misses hold
   * - ``diode``
     - ``sg13g2_antennanp``, unconnected
     - every group
     - a new long net that breaks the antenna rule
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - clock groups
     - the design's own scan flop with asynchronous reset
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - clock groups
     - the design's clock gate
   * - ``leaf``
     - ``sg13g2_buf_4``
     - clock groups, beside the flop
     - a clock leaf of its own for the flop, since every leaf of the tree already drives eight registers, the kit's fanout limit
   * - ``drive``
     - ``sg13g2_buf_8``
     - clock groups
     - a stronger driver for a longer net
   * - ``tie``
     - ``sg13g2_tielo``
     - every group
     - holds the group's inputs low, eight pins at most a tie cell

Every input of a spare is tied low through a tie cell of its group and every output is left open, so no spare is on a clock tree, a scan chain or a reset net. A spare flop is held in reset through its tied reset pin, and its clock pin is tied low as well. The cells are named ``spare_<group>_<kind>_<n>`` and the tie cells ``spare_<group>_tie_<n>``. Every check that walks the clock network or counts flops or cells meets them by that pattern, which the flow's settings hold, and counts and prints them as one exception.

Reach is measured along paths that keep off the SRAMs and their 10 um halos, on a 5 um grid of the core, since no signal crosses an SRAM row in the lower metals. Every logic cell must have a spare of each logic kind within 300 um and a flop, gate, leaf and drive buffer within 600 um. A straight-line figure would not do: a cell in the seed channel and a group under a schedule SRAM can be 280 um apart in a straight line and about 1,240 um apart by any route. So each region that holds logic gets groups of its own. ``make spare-plan`` chooses the places from A's stitched placement and the logic of both steppings' routed layouts. It must cover every point of B's core within 30 um of that logic, and A's own cells in the strip, at 15 um less than the reach, with the group's cells counted at the corner of its block farthest from the point. Candidate places lie on a 20 um grid and flush with B's east edge, each a block of rows clear of the halos and the placement blockages. The place that covers most of what is left is taken, then the next, no two blocks overlapping, and a place whose points the others cover is dropped again. The clock kinds then go into as few of those groups as reach everything at their own bound. From release 1.1's layouts this gives 36 groups, 11 with the clock kinds: 24 in the middle band, 8 in the seed channel, one in the pin window beside N3 and one in the south window. They hold 523 cells and 5,913 um², and with them A places at 42.21% and B at 48.19%, against 42.04% and 48.00% without them (run 21). The plan is committed as ``flow/spare_pool.tcl``.

No spare lies in the strip that B gives up. The groups along B's east edge stop at the log SRAM's halo, so a cell of A's that stands next to the east pins, about 280 um east of that edge and up to 25 um above the halo, could not have every kind within 300 um. A placement blockage therefore keeps A's own cells within 150 um of B's edge, and the spare stage moves the cells that global placement put beyond it to that line before legalization. The east port's buffers then drive about 140 um of wire to their pins. Even that band is out of reach far above and below the east port: in a layout of release 1.6's RTL the timing repair put an inverter there, 455.9 um from the nearest ``nand2``. The spare stage therefore keeps the band only in the rows where every logic kind lies within 280 um of its far edge, by straight-line distance (810 to 1,030 um on A), blocks it above and below them, and moves any cell there west of B's edge. A column of fewer than two sites left between those blockages and an earlier one is blocked as well: above the band, the east SRAM row's halo ends 0.62 um west of B's edge, and the single site there would take lone fillers whose pSD falls under the kit's minimum area.

The pool is created once, by a stage of A's flow after the scan chains are stitched and before detailed placement, so that the stitcher never sees a flop without a clock. The spares stand at planned places and are fixed, and legalization places the other cells around them. The logic spares and their tie nets are marked so that no repair, recovery or buffer removal resizes, moves or removes them. The spare flops and gates are left free of that mark, because the tree builder stops on a register that it may not touch, and their fixed place and constant inputs keep every repair off them. Stepping B starts from A's routed database, keeps every spare and its tie cells at A's places and creates none of its own.

Metal-only change (ECO 1)
-------------------------

Release 1.4 made the change described under "Counter record tags" (the counter record's index and sequence number) in metal and vias alone, on release 1.3's routed layouts of both steppings. Release 1.6 lays out every layout anew from the patched RTL, so this section describes release 1.4's layouts. Its stage and checks (``eco_layout.mk``, ``flow/metal_eco*.tcl``, ``scripts/def_splice.py``, ``scripts/eco_reference.py`` and ``signoff/xru_eco.toml`` and ``xru_b_eco.toml``) stay in the tree but not in the build, and they run at commit 5a0cf79. In release 1.4 ``rtl/``, ``model/`` and ``tb/`` were release 1.3's, and so was every script that builds the base, so ``make`` rebuilt release 1.3's databases. The change to the RTL, the model and the testbench is a patch each in ``eco/``, which ``make eco-sources`` applies to copies under ``build/eco/src/``. A patch that needs an offset or fuzz to apply fails.

The patch was derived from the compare points that changed. The patched RTL was synthesized by the project's synthesis and compared with release 1.3: the changed points are the two new registers and seven data pins of the log memory, ``A_DIN[28:24]`` and ``A_DIN[1:0]``, since ``write_data`` reaches the macro with no register between. Everything else, the other 25 data pins included, is unchanged. The patch table ``eco/counter_tag.tsv`` gives, one pin a line, the spare cells, the existing nets they join (named by a pin of a cell that both steppings have, because B's repairs renamed the buffered nets) and the nets it creates. No tool computed it. It implements:

- the data word index, ``pair = special_word - 1``: bit 0 is ``!w0``, and bit ``k`` is ``w[k]`` XNOR the OR of the lower bits, built from the OR chain and the inverted bits that the word counter's decode already holds;
- on each data pin ``k`` of 28:24, the index bit where the data word select ``_02945_`` is true, else the old value. In a counter data word the old bits 31:24 are 0, so the new value is ``old | (select & index)``;
- on ``A_DIN[1:0]``, the sequence number where the counter header select is true (``_02834_`` is its complement), else the old value;
- ``counter_sequence``, two spare flops that take ``seq ^ clear`` and ``seq1 ^ (seq0 & clear)`` on every edge of their gated clock.

The selects and decode nets were chosen by their logic in both steppings' netlists, not by name alone: the repair of release 1.3 put an inverter pair on ``w4``, so the net that synthesis named ``!w4`` carries ``w4`` in both layouts. A first version took the header select straight to two muxes 200 to 290 um away and put two gates and a 400 um wire on a data pin's old path, and B's setup at ``A_DIN[25]`` fell to -0.371 ns at the slow corner from +1.60 ns. In the table as released each select feeds one spare buffer, the gated index bits are formed in band16 and the last gate of each of bits 25 to 28 stands in band23, about 100 um from its pin, so the old value crosses one gate. The seven changed data pins of the log memory then keep at least 0.686 ns of setup in B and 1.246 ns in A at the slow corner on the layout tool's extraction (run 23), and the worst setup and hold of both layouts are those of release 1.3.

The stage ``flow/metal_eco.tcl`` reads the base's ``final.odb``, checks every line of the table, clears the do-not-touch mark of each cell and net that it reconnects and of nothing else, and makes the connections. Only the touched nets are routed again. The router would otherwise move neighbours and clock leaf nets, so ``flow/metal_eco_route.tcl`` routes in a scratch copy read from the DEF in which every other net is held as special wiring, and ``scripts/def_splice.py`` splices the touched nets' new wiring into the patched DEF. A net that only gained pins keeps its wiring, and the router adds the branch. ``flow/metal_eco_check.tcl`` then requires no router DRC, no antenna violation and every touched net routed, and compares the result with the base: components, pins, special nets and TopMetal1 must be unchanged, and any untouched net whose wiring differs fails the stage. An antenna repair may connect a pool diode to a signal net or change layers, but on a clock net only a layer change, since a diode would be one load too many. Neither was needed.

The sequence registers take their clock through their own groups' leaf buffers from ``clknet_0__01352_``, the root net under fail counter group 0's clock gate. That gate's enable holds ``counters_clear``, so the registers see every edge at which the number can advance. The net had two loads. Their reset comes from two reset nets of the fail counters with room, in both steppings. They stay on no scan chain.

The sign-off command's ``rtl`` check relates each ECO layout to the patched RTL, and its ``equiv`` check relates it to ``files.synth``. With a fresh synthesis of the patched RTL as ``files.synth``, the equivalence proof left the next states of five ``s3_count`` bits undecided, because that synthesis builds the slices' counts anew and differently from release 1.3's netlist, which the layout still holds. ``files.synth`` is therefore release 1.3's synthesized netlist with the cones of the changed compare points copied in from the fresh synthesis (``scripts/eco_reference.py``, ``make eco-reference``): the two registers and the cones of the seven data pins, 246 cells, with 105 cells of release 1.3 that then drive nothing swept. The ``rtl`` check still relates the layout to the patched RTL, so the copied cones are checked against the RTL as well, and the 24 ``s3_count`` points rest on random runs there as in release 1.3.

150 MHz grade
-------------

Release 1.5 adds a grade of the block that runs ``clk`` at 6.66 ns (150 MHz), for a tester channel chip with a faster scan rate. It has the steppings' function, so ``rtl/``, ``model/`` and ``tb/`` with the patches in ``eco/`` describe it, as they describe the steppings, and release 1.6's mends reach it in the same change. It has stepping B's outline, macro rows and pins, but it is a new implementation from a synthesis at the grade's period, so every layer of its layout is new. ``log_clk`` stays at 10 ns, because the failure memory controller's clock does not change. Both clocks stay at 20 ns in shift, so shift mode keeps ``constraints/shift.sdc``. The uncertainties, the corners and the derate are release 1.3's.

The grade has its own constraints (``constraints/func_150.sdc``), flow settings (``flow/settings_150.tcl``), build folder (``build/xru_150/``) and sign-off configuration (``signoff/xru_150.toml``, which includes ``signoff/xru_150.limits.toml``). ``grade.mk`` runs stepping A's stage scripts and make rules with these, so ``make grade`` builds the layout and its views, and ``make grade-check-clocks`` or any other ``grade-`` target runs that target of the flow on the grade. These settings change what the stage scripts do on the grade. The steppings leave the floorplan and routing settings unset, and A and B set their own trunk settings (see "Clock trunk"):

.. list-table::
   :header-rows: 1

   * - setting
     - stage
     - effect
   * - ``log_east_end``
     - floorplan
     - The log SRAM ends at 87.5% of A's core width, where both steppings have it, although the grade's core is only B's width. B's east pins under it keep their places.
   * - ``remove_unstriped_rows``
     - floorplan
     - The rows between the log SRAM's halo and the east edge, a few um long and crossed by no TopMetal1 stripe, are removed, as B's outline stage removes them.
   * - ``trunk_delay_taps``, ``trunk_delay_tap_buffer``, ``trunk_delay_tap_trees``
     - clock tree
     - A region named in the first gets a tap buffer of the named cell below its branch buffer, whatever sinks it holds. With eight sinks or fewer the tap drives them directly, unless the region is also named in ``trunk_delay_tap_trees``, in which case the tap feeds the tree builder and the builder's root below it is kept (see "Clock tree of the grade" below).
   * - ``trunk_branch_sizes``
     - clock tree
     - Band east's and the seed region's branch buffers are ``sg13g2_buf_8`` in place of the plan's ``sg13g2_buf_16``, for idle power (see "Utilization and power of the grade").
   * - ``spare_keepout_layers``
     - global route, detailed route
     - Every spare signal pin gets a keep-out on the named layers (Metal2) while the other nets are routed, and the spares' tie nets are routed alone after the main detailed route (see below).

The spare stage's blockage of A's strip (see "Spare cells") is made only where B's east edge lies inside the core. On B's outline it does not, so no blockage is made and no cell is moved, and the pool stands at the places of release 1.2's plan.

The router must be able to reach every spare's pins for a later change in metal. In G3, an earlier layout of the grade routed without keep-outs, the spare pin survey (``make grade-spare-access``) found 26 of the pool's 1,162 signal pins under other nets' Metal2, all of them outputs. The grade therefore keeps Metal2 clear over every spare signal pin during the main route. A keep-out over an input would also shut out the tie net that has to reach it, so ``add_spare_keepouts`` (``flow/stage.tcl``) takes the tie nets off their loads before global routing, and after the main detailed route ``remove_spare_keepouts`` removes the keep-outs and connects the loads again. The tie nets are then routed alone by an incremental global route and a second detailed route. A change that uses a spare reroutes its tie net anyway, so nothing is lost by routing them last. Two narrower forms of keep-out failed before this one, with half a track of margin (G4, 560 router markers of tie nets against the keep-outs) and over the output pins alone (G5, 327 markers, 86 antenna violations in sign-off and one diode input still out of reach). In run 27 the survey finds every one of the 1,162 pins on the 404 spare cells with signal pins usable.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip gives every interface the share of the core period that it has at 140 MHz, in both directions. Each budget is therefore release 1.3's scaled by 6.66 / 7.14 and rounded to 10 ps. The east port keeps 4.5 ns on ``log_clk``, which does not change, and the test ports keep 40% of the period. The neighbours are held to the same shares, as the integration notes state.

.. list-table::
   :header-rows: 1

   * - interface
     - at 140 MHz
     - grade
     - left inside the block
   * - capture front end (``cap_*``)
     - 2.9 ns
     - 2.9 × 6.66 / 7.14 = 2.70 ns
     - 6.66 - 2.70 - 0.21 = 3.75 ns
   * - pattern memory controller (``pm_*``)
     - 3.6 ns
     - 3.6 × 6.66 / 7.14 = 3.36 ns
     - 6.66 - 3.36 - 0.21 = 3.09 ns
   * - observability map (``omap_*``)
     - 3.2 ns
     - 3.2 × 6.66 / 7.14 = 2.98 ns
     - 6.66 - 2.98 - 0.21 = 3.47 ns
   * - failure log (``log_*``, on ``log_clk``)
     - 4.5 ns
     - 4.5 ns
     - 10 - 4.5 - 0.30 = 5.2 ns
   * - scan and test ports
     - 40%, 2.856 ns
     - 40%, 2.664 ns
     -

The feedthrough from ``cap_valid`` and ``cap_first`` through the admission gate to ``cap_ready`` (see "Admission") then has 6.66 - 2 × 2.70 - 0.21 = 1.05 ns. Release 1.3 uses about 0.77 ns of its 1.13 ns there, since sign-off left 0.361 ns in stepping A in run 22. Had the 140 MHz budgets been kept in ns, the path would have 6.66 - 2 × 2.9 - 0.21 = 0.65 ns, less than it takes, and only a registered ``cap_ready`` could meet them, which would change the interface. In run 27 sign-off gives the path 0.403 ns of setup slack at the slow corner, so it takes about 0.65 ns. The admission register's input, which since release 1.6 has a path from ``cap_first`` through ``cap_ready``, misses setup by 0.013 ns at the slow corner in run 27, the grade's one miss in sign-off.

The crossings between the clocks and the paths from the reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` of 6.0 ns. That is below the 6.66 ns period, so the bits of the Gray read pointer still reach the core within one ``clk`` period of each other.

Throughput of the grade
~~~~~~~~~~~~~~~~~~~~~~~

At one beat a cycle the grade compares 64 bits / 6.66 ns = 9,610 Mb/s, or 150.15 million beats a second, and the sustained workload must reach at least 9,600 Mb/s. The log still drains 100 million words a second and a failing beat needs two, so over a long run at most 50 million failing beats a second pass. With a share f of the beats failing, the long-run rate is the smaller of 150.15 and 50 / f million beats a second. At 140 MHz the log kept up with one failing beat in 2.8. At 150 MHz it keeps up with one in 3.0 and no more.

The workload fails one beat in three. At one beat a cycle that needs 150.15 × 2 / 3 = 100.1 million words a second, 0.1% more than the log drains, so after a long run of such beats the reservation holds the block to 150 million beats a second (9,600 Mb/s) and about one beat in a thousand is refused. The workload's window is far too short for that. The surplus is 2 / 3 - 100 / 150.15 = 0.0007 words a beat, so the window's 3,580 beats leave about 2.4 words more in the 256-word log memory than it held at the start, and ``cap_ready`` never falls for room. The window therefore runs at one beat a cycle. The testbench prints its count of beats against cycles, "3580 beats in 3580 cycles" at ``+period_ns=6.66``, and 9,609 Mb/s. Note that a window with three beats lost would still print more than 9,600 Mb/s, so the count is what shows one beat a cycle.

With every beat failing the write port takes one beat in two, 75 million beats a second, until the log memory is full, and from then on the log holds the block to 50 million beats a second, one beat in three cycles. The log probe's dense run at 6.66 ns takes 101 beats in 200 cycles with every beat failing and writes every chain word within 8 edges of its take.

SRAM reads of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Read data leaves an SRAM at most 5.29 ns after its clock at the slow corner, and the 5% derate adds 0.26 ns. A read path therefore has 6.66 - 0.21 - 5.55 = 0.90 ns, against 1.37 ns at 140 MHz (see "Timing margins"). After the capturing scan flop's setup, about 0.2 ns at the slow corner, about 0.70 ns is left for the wire, so each read register stays beside its SRAM's pins.

The path also gains the lead of the SRAM's clock pin on the clock of the register that captures the data. The trunk holds every SRAM clock pin at least 0.30 ns ahead of the registers' mean arrival, but the read path depends on its own capturing registers alone, and one of them may arrive well before the mean. The trunk check therefore also finds, for each SRAM clock pin, the flops whose data input its read data reaches through logic alone. It prints the earliest of their arrivals and the pin's lead on it, and fails if the pin arrives after any of them. The log SRAM's ``clk`` port is only written, so it has no capturing registers there. In run 27 the pins lead their own capturing registers by at least 0.971 ns at the slow corner and 0.388 ns at the fast corner (seed SRAM 0), and sign-off gives every SRAM read path on ``clk`` at least 1.017 ns of setup slack at the slow corner. The log SRAM's read path on ``log_clk`` keeps 3.780 ns.

Clock gate enables of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate samples its enable at its own clock pin. A unit gate hangs from its region's branch net near the root, so its pin sees the clock 1.1 to 1.3 ns before the registers behind it, and its enable path has that much less time than a register's. In run 27 the slices' unit gates see the clock at 0.498 to 0.513 ns and the registers' mean is 1.761 ns at the slow corner. The whole 0.48 ns cut of the period comes off these paths. The worst of them in B's release 1.3 layout is the enable of the sequencer's flag gate (``u_flag_gate``, see "Clock gating and power") from ``u_cmd.holding_valid``, which sign-off timed at +0.362 ns in run 22, the worst path of that layout. With the same delays it would have 0.362 - 0.48 = -0.12 ns at 6.66 ns, and the flow's own extraction of that layout gives it -0.176 ns with the grade's constraints.

The grade has the steppings' RTL, so this class has to close in the layout, by the gate's place, the sizing and placement of the enable logic and the gate's depth in the tree. A gate moved down the tree or a stronger driver costs idle power, so the power check is repeated on every layout of the grade. In run 27, with the grade's own synthesis at 6.66 ns and the layout's repairs, sign-off gives all 119 gate enables at least 0.200 ns of setup slack at the slow corner. The worst is the flag gate's, from ``cap_first``, and the path class report (``make grade-path-classes-routed``) gives its path from ``u_cmd.holding_valid`` +1.282 ns.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The trunk is planned from the grade's floorplan by the same script as the steppings' (see "Clock trunk"), so its cells stand at B's places. The insertion delay of ``clk`` is held to 2.35 ns at the slow corner, and the regions' mean register arrivals to within 0.30 ns of each other at both corners. Two sizes differ from B's: band east's and the seed region's branch buffers are ``sg13g2_buf_8`` (``trunk_branch_sizes``). With the reset synchronizer that release 1.6 adds, the grade's first layout of the mended RTL drew 1.798 mW in idle against its limit of 1.78 mW. An ``sg13g2_buf_16`` branch buffer draws 21.7 uW in idle at the typical corner and an ``sg13g2_buf_8`` 11.7 uW, and both regions arrived ahead of band west when the sizes were chosen, so the smaller buffers cost no skew. In run 27 band east is the earliest region and the north region the latest.

The grade is placed anew, and its north region holds only a few sinks. In release 1.5's first layout that region's mean arrival was 0.31 ns ahead of the band's, over the bound, so the grade has a delay tap (``clktap_north``, an ``sg13g2_buf_4``) below the north branch buffer, as the steppings now have. In release 1.5 the tap drove the region's four sinks directly. In run 26 it drove five, among them the port register ``u_cmd.pm_ready``, and sign-off's clock check failed on that register: its clock came 0.746 ns ahead of the port registers' mean (limit 0.5 ns), with a slew of 155 ps at the typical corner (limit 150 ps). The grade therefore names the north region in ``trunk_delay_tap_trees`` as B does, so the tap feeds the tree builder and the builder's root below it is kept. In run 27 the tap feeds a tree for the region's 26 registers, whose mean arrival is 1.848 ns at the slow corner. The regions are 0.177 ns apart at the slow corner and 0.064 ns at the fast corner, and the insertion delay of ``clk`` is 1.983 ns.

Utilization and power of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 22 B's placed design held 692,948 um² of standard cells with the spare pool, 48.09% of its core of 3,009,513 um² beside 754,327 um² of macros. The grade is synthesized anew and may come out larger, and we allow it 5% more standard-cell area. That gives (1.05 × 692,948 + 754,327) / 3,009,513 = 49.24%, and the limit on the placed design after the scan swap, spare pool included, is 49.25%. Run 27's floorplan check measures 47.95% (688,605 um² with the pool, 47.75% without it), 0.6% less cell area than B's in run 22.

The limits were set in release 1.5 from release 1.3's figures. B's release 1.3 layout drew 29.17 mW at full load and 1.583 mW in idle at the typical corner (run 22). Scaled to 150 MHz these are 29.17 × 150 / 140 = 31.25 mW and 1.583 × 150 / 140 = 1.70 mW. With the same 5% as the cell area, full load may take at most 32.8 mW and idle at most 1.78 mW, and idle stays at most 15% of full load.

In run 27 the power check measures 31.110 mW at full load and 1.718 mW in idle, 5.5% of full load. Idle is 0.062 mW under its limit, so any further clock buffer or gate moved down the tree has to be checked against it.

Limits of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - from
   * - ``clk`` period in func
     - 6.66 ns
     - 150 MHz
   * - port budgets in func
     - 2.70 ns (``cap_*``), 3.36 ns (``pm_*``), 2.98 ns (``omap_*``), 4.5 ns (``log_*`` on ``log_clk``), 40% (scan and test)
     - the share of the period at 140 MHz
   * - crossings and reset inputs
     - at most 6.0 ns
     - below one ``clk`` period
   * - compared rate of the sustained workload
     - at least 9,600 Mb/s, with as many beats as cycles in the window
     - 64 / 6.66 ns = 9,610 Mb/s
   * - placed utilization, spare pool included
     - at most 49.25%
     - B's standard cells and 5%
   * - ``clk`` insertion delay, slow corner
     - at most 2.35 ns
     - release 1.3's target
   * - ``log_clk`` insertion delay, slow corner
     - at most 2.7 ns
     - the requirements
   * - skew between the trunk's regions
     - at most 0.30 ns at both corners
     - release 1.3
   * - SRAM clock pin lead
     - at least 0.30 ns on the registers' mean, and at least 0 on its own capturing registers
     - the SRAM read paths
   * - flops behind clock gates
     - at least 90%
     - the requirements
   * - standard-cell power, typical corner
     - at most 32.8 mW at full load, at most 1.78 mW and 15% of full load in idle
     - B's release 1.3 figures at 150 MHz and 5%
   * - static IR drop
     - at most 3% on each rail
     - the requirements
   * - spare signal pins that the router can reach
     - every one (1,162 on 404 cells)
     - the requirements
   * - die
     - B's, 2,077.36 by 1,484.20 um
     - B's outline

The grade is built and checked as a stepping is. The sign-off command runs the testbench at ``+period_ns=6.66`` from the grade's design description, ``eco/design_150.json``, which make writes from release 1.4's. ``make grade-probes`` runs the state, log and first-fail probes on the patched sources at the same period. At 6.66 and 10 ns the two clocks return to the same phase every 3,330 ns, or 333 ``log_clk`` periods, as they did every 357 at 7.14 ns, so the crossings see about as many phases as in release 1.3.

Sizes and margins
-----------------

The figures in this section are the plan's estimates. They stand until the placed design measures them, and the outline is set from the measured utilization at RTL freeze.

Flops
~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - flops at 512 chains
   * - shadow and active mask
     - 1,024
   * - S2 candidate and observed vectors
     - 1,024
   * - accumulator and drain words
     - 1,024
   * - S1 fail and X vectors (128) and beat tag (30)
     - 158
   * - S0 input register
     - 194
   * - fail counters, 64 × 12
     - 768
   * - SRAM read registers at the macros (4 × 64, 2 × 32, 2 × 64, 32)
     - 480
   * - slice results, merge, stage tags and chain word
     - 357
   * - tap register, generator, seed and entry staging
     - 224
   * - north input and holding registers, parser
     - 160
   * - record queue
     - 128
   * - south and east output registers
     - 99
   * - FIFO pointers, synchronizers and handshakes
     - 80
   * - counters and state of ingress, sequencer, ring and record builder, unit enables
     - 140
   * - total
     - about 5,900

The first six rows are fixed by the function (4,192 flops). The rest is our estimate of control and will move with the RTL.

Standard-cell area
~~~~~~~~~~~~~~~~~~

Every flop is swapped from ``sg13g2_dfrbpq_1`` (49.0 um²) to ``sg13g2_sdfrbpq_1`` (63.5 um², both from the kit's slow Liberty), so the swap adds 14.5 um² a flop and 0.085 mm² in all. After the swap the flops take about 0.37 mm². The plan counted 31,000 cells in all, and the design measures more. At ``CHAINS`` = 384, the end of its range, synthesis gave 35,071 cells (33,895 without its buffers) for the RTL of release 1.0, and the placed design after the scan swap held 40,842, of which the placement repairs add the buffers and tie cells. That routed design held 43,741 cells, the clock tree, port buffers and hold buffers included (run 19, RTL of e8ea6ca; the cells by class and stage of run 17 are in the run records). The outline rests on these counts. The RTL of release 1.1 gives 34,748 cells after synthesis, 40,536 placed and 43,439 routed (run 20). Besides the flops and 119 clock gates, synthesis gives about 29,000 cells, mostly two- and three-input gates, buffers and some XOR and multiplexer cells, at 7.5 to 9 um² each (``sg13g2_nand2_1`` is 7.3 um² and ``sg13g2_a21oi_1`` 9.1 um²). The standard cells come to 0.69 mm² on the placed design after the swap (see "Outline"), above the plan's estimate of 0.55 mm².

Macro area
~~~~~~~~~~

Six 256x64 macros at 93,181 um², two 256x32 at 49,488 um² and the two-port 256x32 at 96,267 um² make 754,327 um², or 0.754 mm².

Outline
~~~~~~~

Utilization is standard-cell plus macro area over core area, measured on the placed design after the scan swap and before the clock tree, and reported again on the routed design. For 42% at 1.6:1, 0.55 mm² of standard cells and 0.754 mm² of macros need 3.11 mm², which gives the plan's core of about 2,240 by 1,400 um (3.14 mm², 41.6%). B is then 1,960 by 1,400 um at 47.5%. Every 0.01 mm² of standard cells moves A by 0.32 points and B by 0.36 points. At the high end of the estimate (0.60 mm²) the core grows to about 2,275 by 1,420 um.

The placed design came out larger than the plan's estimate. At 384 chains, after the scan swap and detailed placement, it holds 0.682 mm² of standard cells (681,603 um²) beside the 0.754 mm² of macros. For 42% at 1.6:1 that needs 3.419 mm², so the core is fixed at 2,339.04 by 1,462.86 um (4,873 sites by 387 rows), which places at 41.98%. The die adds the flow's core margin on each side. This outline is set in the flow's settings and no longer follows the netlist, so a change of the netlist by more than about 0.3 points of utilization fails the floorplan check.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1c08ec4, with ``CHAINS`` at 384. Placed after the scan swap and before the clock tree, the design holds 682,087 um² of standard cells and 754,327 um² of macros, and the outline that gives 42% at 1.6:1 is a core of 2,339.04 by 1,462.86 um in a die of 2,359.12 by 1,484.20 um (41.98% as placed). From here on an RTL change needs a reason from a report, a review or a failing test, given in its commit.

Two findings on the landed design changed the RTL after the freeze: the restart rule (commit 8d64bcc) and the log reset of a start that waits for its mask (commit 774b13b), with the map queue's guarded read in the first. The design review gives each finding's failing case. A third finding changed it again: a pattern start that waited in S0 for its mask broke the stop-on-fail limit counted from its take. ``cap_ready`` now falls on a start that cannot be judged at once, so that no start waits inside the block (commits c4e22cc and e8ea6ca, see "Refused pattern starts" in the interface document). That RTL was frozen at commit e8ea6ca for release 1.0, and its placed design after the scan swap measured 42.12% on the unchanged outline (run 19). Release 1.1 changed the RTL for power, each change with the report figure that motivated it (see "Clock gating and power" and the run records): the failing-beat enables (commit abea025), for 4.29 mW of flops clocked on every valid beat at full load, and the sequencer's change gates (commits e34eb85 and 5caa9d5), for 0.41 mW of idle in its ungated registers and their buffers. The RTL was then frozen at commit 5caa9d5. Its placed design measures 42.04% on the same outline (run 20). Release 1.6 changed it again, in ``rtl/`` and in ECO 1's patch, for six faults that the design review lists as rows 80 to 86: the log reset and the core reset reach the units that take a beat or drive the seed and schedule memories only at ``clk`` edges, a counter dump ends at the edge that clears the counters, a tap write waits while a mask fill runs, admission counts the beat at the coming edge only when it is taken, and the assertions are off in scan test (commit d42256f). Two later commits changed how two of the mends are built, for the power and area that the first form cost. ``pm_ready`` takes the command unit's reset as data in place of a register of its own (commit 0846f3f), and a ``TAPS`` data word waits while a fill starts or runs, in place of a tap register for each fill (commit e83041b). The RTL is now frozen at e83041b. The outline stays as it is, so utilization is set by the outline, and the placed design of release 1.6 measures 42.15% in A (41.97% without the spare pool), 48.07% in B (47.87%) and 47.95% in the grade (47.75%) in run 27's floorplan checks, within A's and B's targets of 42.0 and 48.0 ± 0.3% and the grade's limit of 49.25%.

The rows fit B's width with room for keep-outs. N1 and N2 need 2 × 784.48 + 180 = 1,749 um, leaving 211 um of B's 1,960 um, and N3 needs 2 × 416.64 + 180 + 702.83 = 1,716 um, leaving 244 um. The north rows take 118.78 + 130 + 118.78 + 136.97 = 505 um of the height and S1 takes 119 um, which with the 10 um keep-outs leaves a middle band of about 800 um. The seed channel carries the read data of all four seed SRAMs and the north port's write data, and all of it leaves through the channel's east end toward the expander, so that end sets the channel's height. At 110 um it was up to three tracks over capacity on 29 gcell edges at global route (see the run records). At 130 um A kept 2 edges and B 75, all in the column where the channel turns into the pin window, and with the rail stacks taken out there (see "Power grid") both end global route with none. A channel of 160 um moved B's congestion into the window beside N3 instead (186 edges), so the channel stays at 130 um. The pin line at 74% of A's width is at 1,658 um, and 85% of B's width is at 1,666 um, so the windows keep 8 um of margin on B.

Timing margins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - left inside the block
   * - SRAM read data to its register
     - 5.29 ns read delay, 5% derate
     - 7.14 - 5.29 - 0.26 - 0.21 = 1.37 ns for wire and setup
   * - west inputs to S0
     - 2.9 ns
     - 7.14 - 2.9 - 0.21 = 4.03 ns
   * - ``cap_valid`` and ``cap_first`` to ``cap_ready``, through one gate
     - 2.9 ns in, 2.9 ns out
     - 7.14 - 2.9 - 2.9 - 0.21 = 1.13 ns
   * - north inputs, ``pm_ready`` out
     - 3.6 ns
     - 7.14 - 3.6 - 0.21 = 3.33 ns
   * - ``omap_ready`` to the south output register's load enable
     - 3.2 ns
     - 7.14 - 3.2 - 0.21 = 3.73 ns
   * - ``log_ready`` to the east output register's load enable
     - 4.5 ns
     - 10 - 4.5 - 0.30 = 5.2 ns

Port budgets count from the mean clock arrival at the registers, with a minimum delay of 0.0 ns, and each interface's budget holds in both directions. The clock, reset, test and scan ports have 40% of the period. Ports are driven by ``sg13g2_buf_2`` and loaded with 20 fF.

Choosing CHAINS
~~~~~~~~~~~~~~~

``CHAINS`` is chosen after the first synthesis, from 384 to 640 in steps of 64, to bring the placed design nearest the plan's 31,000 cells. One slice of 64 chains is about 410 flops and about 1,500 other cells (about 1,900 cells and 0.04 mm²), so the chosen value lands within about 950 cells of 31,000 unless the range ends first. Fill time, ring size and the middle band's slice rows follow from the value chosen.

The first synthesis came out well above the plan. A second synthesis at the smallest legal value shows that one slice costs about 2,900 cells rather than the 1,900 estimated above, and that the rest of the block is about 17,600 cells on its own. No legal value reaches 31,000, so we chose 384, the value nearest to it, and the planned count is now the one that the design measures at 384 (see "Standard-cell area").

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after the first synthesis at 512 chains
     - 40,980 (39,707 without buffers)
   * - cells after synthesis at 384 chains, RTL of 1c08ec4
     - 35,148 (33,983 without buffers)
   * - cells after synthesis at 384 chains, RTL of 774b13b
     - 35,174 (33,964 without buffers)
   * - cells after synthesis at 384 chains, RTL of e8ea6ca
     - 35,071 (33,895 without buffers)
   * - cells after synthesis at 384 chains, RTL of 5caa9d5 (release 1.1)
     - 34,748 (33,490 without buffers)
   * - cells after synthesis at 384 chains and high effort, RTL of e83041b with ECO 1's patch (release 1.6, run 27)
     - 33,766 (32,621 without buffers)
   * - cells placed after the scan swap, runs 19, 20 and 21
     - 40,842, 40,536 and 41,050 (40,527 without the 523 spare cells)
   * - cells on the routed design, runs 19, 20 and 21
     - 43,741, 43,439 and 43,808 (43,285 without the spare cells)
   * - chosen ``CHAINS``
     - 384
   * - standard-cell area, placed after the scan swap
     - 682,087 um² (0.682 mm²)
   * - placed utilization, A
     - 41.98% on the fixed outline at freeze, 42.12% in run 19, 42.04% in run 20, 42.21% with the spare cells in runs 21 and 22 (42.04% without them), 42.15% in run 27 (41.97% without them)
   * - placed utilization, B
     - 48.01% on 4,286 sites in run 19, 47.96% in run 20, 48.19% with the spare cells in run 21 (48.00% without them), 48.09% in run 22 (47.90% without them) and 48.07% in run 27 (47.87% without them)

Verification
------------

The self-checking testbench drives the four ports by the rules of the interface document and compares every log record and every map word with the reference model, in order. Records of beats in flight at a reset may be lost, and the testbench accepts that only for records that were in flight. The sign-off command runs it on the RTL, on both netlists and on its mutants, twelve runs in all.

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - the sustained load at one failing beat in three, with two bank switches, which must reach 8,960 Mb/s, and an idle window for the power check
   * - ``dense``
     - every beat failing with malformed commands among them, and every chain as first, second and third candidate of its slice
   * - ``drain``
     - a full log memory and a full map ring drained at full rate, and pattern ends close together
   * - ``backpressure``
     - ``log_ready`` held low until admission closes, with a dump behind it, then random back-pressure
   * - ``reset``
     - each reset alone and both together in mid-traffic, in every cycle of a header and chain word pair, during a counter record and a dump, the sweep of minimum resets, and resets with the clocks stopped
   * - ``commit``
     - commits from four cycles before to four after a pattern start, an underrun, a mismatch and commands held while a commit waits
   * - ``dump``
     - dumps during the workload and saturated counters
   * - ``seed``
     - seed writes that meet mask reads, then every seed read back through a map
   * - ``restart``
     - restarts at every beat offset from 0 to 20 after a mask change, a pattern start and a commit, each checked against its refusal bound, starts during a skip and commits processed during a refusal
   * - ``malformed``
     - every malformed command, tap writes and patterns of one and two shifts
   * - ``random`` (seeds 1 and 2)
     - a random mix with random back-pressure, a dump, a malformed command or a reset

The names ``resetsweep`` and ``async_reset`` run two parts of ``reset`` alone, the sweep of minimum resets and the resets with the clocks stopped.

Counter record tags
~~~~~~~~~~~~~~~~~~~

The patched testbench of ECO 1 compares the tags with the model like every other field, and also checks them on the east port alone, so that the model is not their only reference. Every data word of every counter record must carry its own index with bits 31:29 clear, and the directed cases compare the received sequence numbers with the numbers the interface document gives. No run was added. The ``dump`` run ends with six dumps in a row, so that the numbers wrap twice over its ten records, then a core reset and two more dumps, numbered 0 and 1. The ``reset`` run checks the number of the record written again after its log reset part way through a dump, and adds a log reset while a whole counter record waits on the east port with ``log_ready`` low, after which the next record must show the gap. The state probe also judges ``counter_sequence`` against its reset value.

The bench was seen to fail on four faults of the new logic, which ``signoff/xru_eco.toml`` plants as changes to the RTL patch: the number advanced on the dump request instead of the clear, the data word index one too high, bit 1 toggled on every clear without the carry from bit 0, and the number advanced when the header is written. Only the log reset part way through a counter record catches the last one.

Refused starts at their longest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restart run checks every refusal against its bound, taking m+3n+F for a skip, two edges above the interface document's, but it skips six entries at most and does not aim at the longest case of each bound. The refusal probe (``make refusal-probe``, in CI and in ``make signoff``) is a bench of its own that drives only the ports, so it needs no probe inside the design. It resets the block before each case, loads the schedule that the interface document's derivation calls worst, and times the take of the refused start from its first offer, from the ``cap_last`` before it, from the commit's processing edge or from the mismatching start's take. The cases are commits processed at every edge from ``o - 1`` to ``o + F + 2`` of a refusal after a pattern start, and from ``o + 1`` after a mask change, the switch to an unread bank with a second commit offered at each edge of its refusal, a start after a ``cap_last`` with a commit waiting, the skip of a full bank to its end and to entry 255, a commit on the last refused edge of each of those skips and one at the take, and skips of 1, 2, 3, 4, 6 and 10 entries, from entry 0 of a new bank or from entry 1, to the end of the bank or to a first entry, and from entry 1 again behind a failing mismatching beat. That is 64 cases and 157 checks, run in about a second.

Every case must keep its bound, and every case whose edge the interface document gives exactly, each longest case among them, must be taken at that edge, so a change that moves a refusal either way fails the probe. ``make refusal-probe-fails`` shows the probe failing on two bad inputs, and every kind of case must report its own miss in both. A copy of the sequencer whose fill takes four cycles more and whose seed stage one cycle more breaks a bound in each kind of case (19 edges with a commit during a refusal, 1,024 for a full bank), and ``+tighten=1``, which takes one edge off every bound and every exact figure, misses an exact figure in each.

Resets with the clocks stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset assertion is asynchronous, so a reset must act at the ports with no clock edge. The reset run therefore also stops both clocks low, asserts the core reset, the log reset or both, and checks the ports twice in the next 20 ns, before any edge. ``cap_ready``, ``pm_ready`` and ``omap_valid`` must be low on a core reset and ``log_valid`` on a log reset, and a port whose domain is not in reset must still offer the same word. The clocks then run again, and on a log reset alone ``cap_ready`` must be low four ``clk`` edges later. The reset is held for its 30 ns minimum on running clocks and released, and the run goes on against the model as after any other reset. Each of the three kinds is made nine times. Six of them meet traffic with north words in flight and failure records waiting in the log memory, two of those with a dump as well, and three meet the flush handshake of a reset released one, three or five cycles earlier.

The interface document allows a clock to stop while a reset is asserted and asks for both clocks to run for the last 30 ns before the release. This run is the evidence for the first part: with both clocks stopped, the ports take their reset state before any edge, and the state probe finds the register groups that a reset clears at once at their reset values there. The command unit's groups, and on a log reset alone the groups on the core side, are judged when their own reset falls, at a ``clk`` edge after the clocks restart. The run then keeps the 30 ns on running clocks before each release, so a release with a clock stopped is not tested.

Probes inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's benches may not reach inside the design, and its mutants are simulated on a flattened copy that has no internal names. Two checks of our own therefore bind probes into the RTL and run as benches of their own, in CI and in ``make signoff``. The seed write check (``make seed-probe``) follows every seed word to its write. The state probe (``make state-probe``) runs every testbench run with three kinds of probe bound:

* The register groups (unit enables, pipeline valid bits, record queue and special-record state, both sides of the log FIFO, the map ring, the command parser, ``pm_ready``, taps, masks and every synchronizer stage) are judged against their reset values half a nanosecond after their own reset falls. For a group that a reset clears at once, in the resets with the clocks stopped no clock edge comes between, so a register whose reset is lost still holds its old value there. The command unit's groups, and on a log reset alone those on ``link_rst_n``, are cleared at a ``clk`` edge and judged half a nanosecond after it.
* In the map queue of the observability store, a read pair loaded without the read before it (``loaded_two`` without ``loaded``) must find at most ``QUEUE_DEPTH - 2`` words waiting, 5 at 384 chains.
* The log side of the log FIFO must see an edge of its unit clock inside every reset and leave reset with ``ptr_ack`` low.

Each of these was seen to fail once on a bad input: the register groups on hand-made copies of the RTL in which ``record_enable`` or ``ptr_ack`` had lost its reset, the map queue assertion with the queue count forced to 6 in such a cycle, and the release assertion with ``ptr_ack`` forced high across a release and with the log side's reset pulsed while the clocks were stopped. The stopped-clock port checks failed on copies in which ``cap_ready`` or ``log_valid`` had lost its reset, which the sweep of minimum resets passes.

Failing-beat enables
~~~~~~~~~~~~~~~~~~~~

The registers that are clocked only for failing beats (see "Clock gating and power") have a bench of their own, ``make first-fail-probe``, which runs in CI and in ``make signoff``. It drives the ports as the testbench does and works at the ports alone. In each of four rounds it runs three groups of patterns, each pattern with a new mask every eighth shift: patterns whose only failing beat is the first shift, patterns whose only failing beat is the last, and patterns that fail at the first shift and again long after it, with passing beats and passing patterns between. The failing first shifts have most outputs X, so they observe fewer chains than the passing beats after them. Every map, failure record and counter record, one dump after each group, is compared with the reference model. The bench failed on copies of the RTL with the observed terms or the accumulator on a failing-beat enable, with the candidates loaded on the tag of the beat in S2 instead of S1, and with the S3 pattern and shift loaded on the S1 tag.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off command's mutant run draws 30 mutants over all modules and 20 more in control logic. On the RTL of release 1.8 the testbench catches 28 and 19 of them (runs 31 and 32), and three survive, because the testbench cannot see them at the ports. One is a register that loses its reset. Each reset is released through a synchronizer in its own clock, so outside scan test at least two edges of that clock fall inside every reset, and at those edges such a register loads its next value from inputs that the same reset holds. Without a clock edge inside the reset it would keep its old value, which the state probe shows. Another is an input of a scan bypass mux, which only scan test selects. The draws of runs 19 to 29, on earlier RTL, caught 29 and 18, and ``u_record.record_enable`` without its reset survived there in place of the bypass mux input; in the reset run of the state probe on the RTL of release 1.8, 11 of the 18 core resets with the clocks stopped still find it at 1, which is how the probe caught a copy without its reset in those runs. A survivor of run 18, ``u_sequencer.start_wait`` without its reset, went with the register when pattern starts stopped waiting in S0.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - mutant
     - why it survives the mutant run
     - what shows it
   * - ``u_obs_store.loaded`` stuck at 1 in ``take_newer`` of map queue entry 1
     - It writes a pair's newer word into entry 1 when a pair is loaded alone and the tail is at entry 0. A pair is loaded alone only two cycles after a copy held the read back, and the queue then holds at most the words outstanding in that cycle, which the read rule keeps at ``QUEUE_DEPTH - 2``. Entry 1 is then free and is written again before it is read.
     - The state probe's map queue assertion, in every run. Over its 14 runs on the RTL of release 1.8 a pair is loaded alone in 7,768 cycles, and the most words waiting in such cycles is 5, exactly the bound.
   * - ``u_log_fifo.ptr_ack`` never reset
     - At the edges inside a log reset the log unit gate is open (``log_enable`` resets to 1) and ``ptr_req_sync`` is held low, so ``ptr_ack`` loads 0 before the side leaves reset.
     - The state probe: 6 of the 18 resets with the clocks stopped in the reset run find ``ptr_ack`` at 1, and a copy of the RTL without its reset fails there ("holds 1 during its reset"). The release assertion holds the argument in every run.
   * - ``u_log_edge_reset.edge_rst_n`` stuck at 1 at pin A1 of its bypass mux
     - The mux passes A1 only in scan test (``test_mode`` 1), where the log reset reaches the core side's ``link_rst_n`` and ``write_rst_n`` through it. The testbench runs in functional mode, where the mux passes the synchronizer's output.
     - The corner probe's case ``test_mode_resets``, which checks every reset net against the reset ports with ``test_mode`` set and the clocks stopped, in CI and ``make signoff``. A copy of the RTL with that input tied off fails it (six failures).
