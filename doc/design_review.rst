Design review
=============

The plan was examined against the requirements by working concrete cases through it, first as a whole (rows 1 to 10) and again after its fixes (rows 11 to 16). This table keeps each fault, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 24 6

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - Every third beat fails. The first admission rule lowered ``cap_ready`` in the cycle after any failing beat in S0, so the block took 3 beats in 4 cycles, 6.72 Gb/s against 8.96 Gb/s. Simply removing the bubble, with the header written at t+6, put the third of three failing beats' chain word 9 edges after its load.
     - serious
     - The header is written 5 edges after the S0 load and the chain word at 6. ``cap_ready`` is set only if, with the two unjudged beats taken as failing, the admitted beat's chain word is written within 8 edges.
     - Sustained workload with one failing beat in three, at least two apart, which must print ``compared_mbps`` of at least 8,960. A run where every beat fails, with an assertion on the 8-edge limit for every record.
     - passed in run 9: 8,963 Mb/s; every-beat-failing run passed with the 8-edge assertion on
   * - 2
     - With ``log_ready`` registered, the block learns of a transfer an edge late and must drop ``log_valid`` every other cycle. The east port then moves 50 Mwords/s and throttles input beyond one failing beat in 5.6 instead of 2.8. The south port moves one word in two cycles.
     - serious
     - ``log_ready`` and ``omap_ready`` drive the output register's load enable directly. The budgets leave 5.2 ns on ``log_clk`` and 3.73 ns on ``clk`` for these paths.
     - Testbench runs with a full FIFO and ``log_ready`` held high, which must show one word every ``log_clk`` cycle, and the same for ``omap_ready`` with several maps waiting.
     - passed in run 9: 399 log words and 800 map words back to back (``+test=drain``)
   * - 3
     - ``log_ready`` held low and every beat failing. With 7 free words and 7 reserved, ``cap_ready`` went high. The beat loaded at that edge and the next one were not counted, and their 4 words overwrote unread entries 7 cycles later. Counter-dump words reserved nothing.
     - serious
     - Two words are reserved for each beat in S0 to S5, each queued record and each of the two unjudged beats. Counter and event records reserve through the same count.
     - ``log_ready`` held low until ``cap_ready`` falls, every beat failing and a dump requested, with an assertion that the write pointer never passes the read pointer. ``log_ready`` is then released and every record checked against the model.
     - passed in run 9 (``+test=backpressure``), with the RTL's overwrite assertions on
   * - 4
     - A reset of one domain tore a record. With ``rst_n`` alone after a header had left the east port, the log side dropped the waiting chain word, and the receiver paired the header with the next header. With ``log_rst_n`` between a header write and its chain word write, the chain word landed at address 0 and was the first word read after the reset.
     - serious
     - The write pointer crosses only at record boundaries, and bit 31 marks the first word of every record. The log side finishes the record on its port before it flushes. The core drops the records in flight and holds ``cap_ready`` low until both sides are out of reset.
     - Each reset alone and both together, at the 30 ns minimum, in every cycle of a header and chain word pair, checking that each chain word follows its header and that the first transfer after each reset is correct.
     - passed in run 9 (``+test=reset`` and ``+test=resetsweep``, 42 resets of 30 ns)
   * - 5
     - Pattern p's last mask change is at shift 200, so the shadow already holds the old bank's mask for shift 0 of p+1. A commit at shift 600, or one processed as p+1's first beat enters S0, could not refill in time (about 6 cycles), so p+1 started with the old bank's mask or the commit slipped a pattern. A bank that ran out of entries was read on with stale entries and no event.
     - serious
     - The commit takes effect from the first ``cap_first`` beat taken after it is processed, replaces the staged next-pattern mask with the new bank's first, and ``cap_ready`` waits for that mask. The commit carries the entry count, and a pattern start with no entry left holds ``cap_ready`` low and logs an event. Rows 11 and 14 narrow this fix.
     - Commits at every offset from four cycles before to four cycles after a ``cap_first`` beat, and a schedule one entry short, with the model checking the mask of every beat.
     - passed in run 9 (``+test=commit``, all nine offsets reached)
   * - 6
     - At one failing beat in three, a counter dump got one write cycle in three and its words fell among the failure records. A receiver took headers and chain words as counts, and counts made between a counter's read and its clear were lost.
     - serious
     - A dump closes admission, waits until S0 to S5 and the queue are empty, writes the counter record in one piece, clears the counters and reopens admission.
     - A dump requested during the one-in-three workload, with the log parsed against the model and the counters compared.
     - passed in run 9: three dumps during the workload (``+test=dump``)
   * - 7
     - The outline was sized before the scan swap. Swapping ``sg13g2_dfrbpq_1`` (49.0 um²) for ``sg13g2_sdfrbpq_1`` (63.5 um²) adds 14.5 um² a flop, 0.059 mm² at 4,040 flops and more at the current estimate. An outline at exactly 42% before the swap places at 43.9% in A and 50.2% in B.
     - serious
     - Utilization is measured on the placed design after the scan swap and before the clock tree, and the outline is set from that figure at RTL freeze. The floorplan check in CI reads the placed, swapped design.
     - Floorplan check on the placed DEF of both steppings, printing utilization against 42% and 48%.
     - passed on stepping A in run 12 (41.98% on the fixed outline) and on stepping B in run B2 (48.26%)
   * - 8
     - A seed word in the north input register meets a sequencer read of the same seed SRAM and must wait. ``pm_ready`` was already fixed a cycle earlier, so the next word arrived and overwrote the waiting one.
     - minor
     - A one-word holding register behind the north input register, with ``pm_ready`` low while it is full.
     - A seed packet timed so that every word meets a sequencer read of its SRAM, then all 1,024 seeds read back through masks.
     - partly shown: words are held back by ``pm_ready`` (548 cycles) and all 1,024 seeds read back, but which words met a read is not visible at the ports (listed in ``signoff/pending``)
   * - 9
     - In idle ``cap_ready`` is high, so a beat can arrive at any edge and S0 must be clocked then. A unit gate with a registered enable would have to open a cycle before ``cap_valid`` is seen, so the ingress and command unit gates could not close.
     - minor
     - ``xru_ingress`` and ``xru_cmd`` have no unit gate. Their register gates take the handshake as enable, and their trees count as always on in the idle budget.
     - Idle power measurement on the routed netlist, reporting each unit's share of the clock tree.
     - passed in run 9: idle power 5.9% of full load on the routed netlist
   * - 10
     - SRAM read data arrives 5.15 to 5.29 ns after the clock at the slow corner. With 0.21 ns uncertainty and 5% derate, only about 1.4 ns of the 7.14 ns period is left for wire and setup.
     - minor
     - Every SRAM output goes straight into a register placed at the macro's pins, and the SRAM clock pins may take early skew.
     - The first placed timing run, listing the SRAM read paths at the slow corner.
     - passed: placed read paths have 1.05 to 1.20 ns of slack at 512 chains, and the routed design meets setup by 0.731 ns
   * - 11
     - A commit processed during a pattern discarded the staged entry at once. When that entry was a mask change still due in the running pattern, the change and every later one in the pattern were lost.
     - serious
     - The commit waits. The old bank runs to the end of the running pattern, and only its entries for later patterns are dropped. Schedule writes and further commits are held until the switch.
     - Commits at every shift offset of a pattern that has mask changes before and after the commit, with the model checking the mask of every beat. A schedule write and a second commit sent while a commit waits, checking the edge at which each is processed.
     - passed in run 9: commit at shift 50 of a pattern changing at 0, 40 and 80, and a second commit with schedule writes sent while a commit waits
   * - 12
     - The Gray write pointer crossed only at record boundaries, so it moved several steps at once. 0 to 2 is 000 to 011 in Gray code, and a counter record moves it by 33, so the log side could sample a value between the old and the new.
     - serious
     - The boundary pointer crosses as held data with a synchronized request and acknowledge. Only the read pointer, which moves one step at a time, crosses as a Gray count.
     - The sign-off crossing check. Testbench runs at several clock ratios and phases with records of 1, 2 and 33 words, checked against the model, and resets in each cycle of a pointer transfer.
     - passed in run 9: sign-off's crossing check (qualified pointer, synchronized handshakes); the bench runs one clock ratio with the phase varied by seed
   * - 13
     - A core reset could end before the log side had finished its record and flushed. With ``log_ready`` held low the log side can wait for any time, so no fixed reset length covers it, and the core could write into a FIFO that was about to be cleared.
     - serious
     - The core leaves reset with a flush request set and keeps ``cap_ready``, dumps and FIFO writes blocked until the log side's flush-done acknowledge arrives through its synchronizer.
     - A core reset alone while the log side is part way through a 33-word counter record with ``log_ready`` held low. ``cap_ready`` must stay low until the acknowledge, and no unsent word may be overwritten.
     - passed in run 9: a 30 ns core reset while the log side was part way through a 33-word counter record with ``log_ready`` low
   * - 14
     - Every schedule bank switch stalled the input for about eight cycles while the new bank's first mask was fetched and filled. With a switch every 2,048 beats, a long run reached only 2,048/2,056 of 8,960 Mb/s, about 8,925 Mb/s.
     - serious
     - While a commit waits, the new bank's first entry is staged right after the running pattern's last old entry, and its mask is filled during that pattern.
     - The sustained workload with bank switches inside its measured window, which must still print ``compared_mbps`` of at least 8,960.
     - passed in run 9: two bank switches inside the measured window at 8,963 Mb/s
   * - 15
     - A counter dump during a log-domain reset wrote its record into a FIFO held clear and then cleared the counters, so the counts were lost.
     - serious
     - Dumps and event records wait until both domains are out of reset and the flush is done. A dump that a reset interrupts starts again from its first word, and the counters are cleared only after the complete record has been written.
     - A counter dump requested during a log reset alone, and a log reset part way through a dump, checking that the counter record after the flush holds every count.
     - passed in run 9: a dump requested during a log reset alone, and a log reset part way through a dump
   * - 16
     - An event record could take a write port cycle that an admitted failing beat needed, which pushed that beat's chain word past 8 edges.
     - serious
     - Event records are written only while admission is closed and the pipeline and record queue are empty.
     - Malformed commands and underruns during the run where every beat fails, with the 8-edge assertion on and the position of each event record checked against the model.
     - passed in run 9: seven malformed packets among every-beat-failing traffic with the 8-edge assertion on
