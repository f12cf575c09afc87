Design review
=============

The plan was examined against the requirements by working concrete cases through it, first as a whole (rows 1 to 10) and again after its fixes (rows 11 to 16). Rows 17 to 24 are faults found later by reading the landed design, each shown by a directed test or a run before it was fixed. Rows 25 to 28 answer the four mutants that survived the mutant run of run 18, and rows 29 to 36 the open items that run left: B's outline and congestion, the stop-on-fail limit for a start, the log reset during a wait, the surviving mutants, the placed timing, the committed views and the release run. Row 37 tightens the bounds of a refused start, which no run had reached, rows 38 to 46 cover the power work of release 1.1, and rows 47 to 55 the spare-cell pool of release 1.2, rows 56 to 62 the clock trunk of release 1.3, rows 63 to 72 the metal-only change of release 1.4 (ECO 1), rows 73 to 78 the plan of the 150 MHz grade of release 1.5, row 79 its release run, rows 80 to 85 six faults found later in the RTL of every layout, row 86 the reset constraints that their fixes need, and rows 87 and 88 two faults of the log FIFO's core side at a core reset. This table keeps each fault, its severity, the fix and the test or run that covers it.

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
   * - 17
     - A restart (``cap_first`` while a pattern is open) within 16 beats of a mask change, of the pattern's own start or of a processed commit could find its first mask ready or not, depending on internal timing, and was then a mismatch. A tester that aborts on a stop-on-fail restarts exactly there, and the outcome could not be verified from the ports. The restart test below fails on that RTL with 44 of 176 restarts wrong.
     - serious
     - A pattern start whose mask is not ready waits in S0 with ``cap_ready`` low and is then judged as any start, so the outcome follows from the schedule alone (commit 8d64bcc). The changed interface text was examined by a reviewer who had no part in it and got only the requirements and that text. Its findings that the text left a restart with entries to come, an underrun with a commit and the event position open were fixed in the text. Its finding that a waiting failing start meets the stop-on-fail limit only from the end of its wait stands open.
     - ``+test=restart``: a restart at every beat offset from 0 to 20 after a mask change, a pattern start and a commit (old bank empty and holding a later pattern), each twice with the failing beats on alternate positions, checked against the model.
     - passed in run 18: 42, 42 and 84 restarts, none wrong, longest wait 10 cycles; the stop-on-fail limit for a waiting start was settled by row 31
   * - 18
     - The map queue of the observability store has PAIRS + 4 = 7 entries at 384 chains behind a three-bit head, so its read at index 7 is x in the equivalence reference, and the proof took x as don't-care.
     - minor
     - The read is guarded and gives zero past the last entry.
     - The equivalence proof of the stitched placement with the RTL, without x as don't-care, in CI and in make signoff.
     - passed in run 18 and in CI: equivalent with x strict
   * - 19
     - The bench could not show from the ports that every seed word offered while the sequencer reads the same bank is written once, at its address.
     - minor
     - None needed in the RTL. A probe bound to the seed memories' wrappers follows every seed word taken on the north port to its single write and counts the words whose bank was being read. It runs as a bench of its own (``make seed-probe``), because a probe inside the design is not allowed in the bench that also runs on netlists and mutants.
     - ``make seed-probe``; seen to fail with writes that meet a read dropped (359 errors) and with the write address taken from the read (383 errors).
     - passed in run 18 and in CI: 292 seed words met a read of their bank, each written once at its address
   * - 20
     - The mutant of ``copy_free`` in the observability store (bit 0 of ``copy_after - 1`` stuck at 0) survived, because no run judged two pattern ends two edges apart.
     - minor
     - None needed in the RTL. The drain test ends two pattern ends two edges apart, with a one-beat underrun pattern after them, so the mutant overruns a map copy.
     - The mutant run of the sign-off command.
     - caught by ``+test=drain`` in CI; 28 of 30 and 18 of 20 caught, four survivors listed in the open items
   * - 21
     - Synthesis gave 35,148 cells and run 13's routed design 45,683, so the flow added 10,535, partly from margins: 0.3 ns of setup margin with 20% slew and capacitance margins, a 0.6 ns slew limit on data nets, and an ECO that repaired hold to the tree's 0.1 ns margin.
     - minor
     - The setup margin is 0.15 ns and the slew and capacitance margins 12%, from the measured gap to sign-off. The data slew limit is 1.0 ns, the value at which sign-off stops reading cross-block nets far below the flow. The ECO's hold repair aims at 0.05 ns on extracted wires. The tree's hold margin of 0.1 ns and the antenna margin of 30% (no diode in run 18) stay, because both are needed.
     - Cells by class and stage in the run record of run 18, and the whole sign-off run.
     - run 18: the flow adds 8,673 cells to 35,174; sign-off figures in the run table
   * - 22
     - The placement stages timed with the technology LEF's wire values, which read about half the extracted capacitance, so the placed setup figure was optimistic.
     - minor
     - Every stage from global placement on sources the platform's correlated wire values.
     - Placed, routed and sign-off setup of one run side by side in the run table.
     - run 18: placed -1.35 ns, routed +0.735 ns (flow's extraction), sign-off in the run table; the placed figure was the path from ``cap_valid`` to the admission register before any setup repair (row 34)
   * - 23
     - The expander's unit clock gate takes ``expand_enable | fill_valid`` as its enable, an OR of two registers, where the plan asks for an enable straight from a register.
     - minor
     - None in the RTL. The latch-based gate samples the enable while ``CLK`` is low, both inputs are registers that change after a rising edge, and ``fill_valid`` is clocked by the gate's own output. The specification gives the reason and the slack.
     - Sign-off's timing of the enable path at the gate's ``GATE`` pin.
     - run 18: setup slack 4.535 ns (slow corner), hold slack 0.622 ns (fast corner)
   * - 24
     - Global route ended with 2 gcell edges over capacity in run 13, and with the restart RTL and correlated wire values a trial ended with 29, all at the east end of the seed channel, through which every seed read word and the north port's write data pass.
     - minor
     - The seed channel grows from 110 to 130 um, taken from the middle band.
     - Global route's count after its last pass, in every run.
     - a trial at 130 um ended with 0 edges, run 18 with 2 (one track over each); settled by row 30
   * - 25
     - The mutant with ``loaded`` stuck at 1 in ``take_newer`` of map queue entry 1 of the observability store survived. It writes a read pair's newer word into entry 1 when the pair is loaded without the read before it and the tail is at entry 0.
     - minor
     - None needed in the RTL. A pair is loaded alone only two cycles after a copy held the read back, so the queue then holds at most ``QUEUE_DEPTH - 2`` words, and entry 1 is free and written again before it is read. The specification gives the argument.
     - The state probe (``make state-probe``) asserts at most ``QUEUE_DEPTH - 2`` waiting words in every such cycle, in every testbench run. It failed with the count forced to 6.
     - holds in all 14 runs of run 19: 7,767 such cycles, at most 5 words waiting (the bound); the mutant still survives the mutant run, which cannot see it
   * - 26
     - The mutant of ``ptr_ack`` in the log FIFO without its reset survived. A clock edge inside the log reset reloads it from the synchronized request, which the reset holds low, and the log reset's synchronizer puts such edges inside every reset, so the ports never show it.
     - minor
     - None needed in the RTL. The reset run now also asserts each reset with both clocks stopped and checks the ports before any edge, then runs the 30 ns minimum on running clocks. The state probe judges ``ptr_ack`` and 40 other register groups against their reset values there, and asserts that the log side leaves every reset with ``ptr_ack`` low after an edge of its unit clock.
     - The state probe on a copy of the RTL with ``ptr_ack``'s reset taken out. The release assertion failed with ``ptr_ack`` forced high across a release and with the log side's reset pulsed while the clocks were stopped.
     - caught by the state probe ("u_log_fifo.u_pointer_ack_probe holds 1 during its reset"); ``ptr_ack`` was 1 at 6 of 16 stopped-clock log-side resets; survives the mutant run
   * - 27
     - The mutant of ``record_enable``, the record builder's unit clock enable, without its reset survived for the same reason: the first core clock edge inside the reset loads 0, because every input of its OR is held in reset.
     - minor
     - None needed in the RTL. As row 26, with the register group of ``record_enable`` in the state probe.
     - The state probe on a copy of the RTL with ``record_enable``'s reset taken out.
     - caught by the state probe ("u_record.u_enable_probe holds 1 during its reset"); ``record_enable`` was 1 at 11 of 18 stopped-clock core resets; survives the mutant run
   * - 28
     - The mutant of ``start_wait`` in the sequencer without its reset survived.
     - minor
     - None. The change that stops pattern starts from waiting in S0 removes the register.
     - Not probed, and the argument that the first edge inside a reset loads 0 is not checked.
     - the register is gone with the change of row 31, and so is its mutant
   * - 29
     - Stepping B placed at 48.44% in run 18, 0.14 points past its band of 48% +- 0.3. The strip was 12.5% of A's core width, which gives 48% only if A places at exactly 42% and B's cells equal A's, while A placed at 42.21% and B keeps A's repaired sizes and adds its own buffers.
     - moderate
     - B's width is derived from its own placed design. ``make b-width`` prints the whole number of sites nearest to 48.0% from the starting netlist's cells, B's placement growth, the macros and the core height, and the result (4,286 sites) stands in B's settings with its figures. The specification gives the derivation.
     - B's floorplan check, now in CI as well as in ``make signoff``.
     - run 19: B places at 48.01%
   * - 30
     - B ended global route with 54 gcell edges over capacity in run 18 (75 in a trial with the new width) and A with 2, all in one gcell column at x = 749 to 763 um, under the TopMetal1 stripe at 760 um, where the seed channel turns into the pin window. The rail stacks under the stripe took the Metal3 track over each rail there. A channel of 160 um moved B's overflow into the window beside N3 (186 edges).
     - minor
     - From 100 um inside the seed SRAMs' ends to 30 um into the pin window, over both seed rows, the rails take no stack up to the stripes. Those rails are fed from the stripes farther along.
     - Global route's count in every run, the congestion maps of both steppings in the run records, and sign-off's grid and IR checks.
     - run 19: A 0 and B 0 gcell edges over at global route, IR drop 0.32% on A and 0.31% on B
   * - 31
     - A pattern start that waited in S0 for its mask had its record written up to about 770 cycles after its take, against the stop-on-fail limit of 8 cycles from the input register.
     - serious
     - ``cap_ready`` falls in the cycle when a start is offered that cannot be judged at once, from a flag registered the cycle before, so a start is taken only when its mask is ready and is judged at its take. The path from ``cap_valid`` and ``cap_first`` to ``cap_ready`` is one gate behind two registers and fits the 1.13 ns that the west budgets leave. The other way, a second mask register for the next start, cost 40,330 um² more cells at placement (5.8%) in a trial, against 1,458 um² for this one. A reviewer given only the requirements and the changed interface text worked 13 findings through it before the change landed. All were settled in the text.
     - ``+test=restart`` checks every restart against its bound (F + 6 edges, m + 3n + F during a skip, F + 6 after a commit), and ``make log-probe`` times every failure record's chain word from its take over 11 bench runs. On the previous RTL the probe found 36 late starts.
     - run 19: every record within 8 edges, starts included; sign-off's slack on the new port path in the run record
   * - 32
     - No bench run reset the log during a start's wait in S0, so the fix of commit 774b13b was not covered.
     - minor
     - None needed: no start waits in S0 since row 31, and the register that dropped a waiting start's record is gone with the wait logic.
     - Not applicable. A log reset during a refused start is stated in the interface document, and the start is then taken after the flush.
     - closed with row 31
   * - 33
     - Four mutants survived run 18's mutant run (rows 25 to 28).
     - minor
     - None in the RTL. The reset run asserts each reset with the clocks stopped, and the state probe judges 41 register groups against their reset values there and asserts the two argued-unreachable states never arise.
     - ``make state-probe`` in CI and in ``make signoff``, seen to fail on the two lost resets and on each forced state.
     - run 19: 29 of 30 and 18 of 20 caught; three survive (``signoff/pending``); the two lost resets are caught by the state probe only
   * - 34
     - The placed column of the run table read -1.35 ns in run 18, which predicted nothing about the routed +0.735 ns. The path was ``cap_valid`` to the admission register through two weak gates on long wires, before any setup repair, and not the reset tree.
     - minor
     - Setup repair runs already at placement.
     - Placed, routed and sign-off setup side by side in the run table.
     - run 19: placed +0.66 ns, routed +0.237 ns, sign-off +0.363 ns; the rest of the gap is the clock tree's latency on the port paths, which ideal clocks do not show
   * - 35
     - The hand-off views were build products only, so nothing showed when a change moved them.
     - minor
     - The abstract, the Liberty models at three corners and the SDC of each mode of both steppings are committed in ``hand_off/``, written by make with a project header, and both sign-off configurations list them under the rebuilt check.
     - Sign-off's rebuilt check, seen to fail on a Liberty value changed by 2%.
     - run 19: rebuilt passes on both steppings
   * - 36
     - No release verdict was recorded for either stepping.
     - moderate
     - One ``make signoff`` of one commit, then the sign-off command's release runs on the same build.
     - Run 19.
     - run 19: ``--release`` gave SIGNOFF PASS on ``xru`` (30 passed) and on ``xru_b`` (31 passed)
   * - 37
     - The bounds of a refused start for a commit during the refusal (2F + 11 edges), the skip of a full bank (767 edges) and a skip to the end of a bank (m + 3n, or m + 3n + F to a first entry) were derived from the RTL, and no bench run reached them.
     - minor
     - None in the RTL. A probe bench drove the longest case of each bound at the ports and showed that these figures were loose upper bounds. 2F + 11 assumed a second commit late in a refusal that only a waiting commit makes F + 6 edges long, and the north port holds such a commit back, so the longest refusal outside a skip is 2F + 5. A skip finds its first two entries in the slots and ends at m + 3n - 2, or m + 3n + F - 2 on a first entry, and a short one ends behind the mismatch's event record at m + 10 (m + 11 after a failing beat). The interface document now gives these tight bounds, with 765 edges for a full bank and c + F + 6 for a commit during a skip, 773 edges at most, and the probe checks that each case keeps its bound and that each longest case meets it exactly.
     - ``make refusal-probe`` in CI and in ``make signoff``, with ``make refusal-probe-fails`` in CI, which must fail on a slower copy of the sequencer and with every figure one edge tighter.
     - every bound met exactly at 384 chains: 11 edges with a commit during a refusal, 9 for a switch, l + 9 after a ``cap_last``, m + 766 and 765 edges for a full bank, 773 with a commit on its last refused edge, each skip at m + 3n - 2, m + 3n + F - 2 or behind the event record
   * - 38
     - Power was to fall, and the workload that it is measured on could have moved with any change to the bench.
     - moderate
     - The bench, the model and the testbench package are locked, and the sign-off command's lock check compares them. Probe benches of their own stand beside the bench.
     - ``signoff run --only lock`` in CI and in the project's checkout.
     - run 20: lock passed in the project's checkout
   * - 39
     - Release 1.0 drew 34.97 mW at full load and 2.33 mW in idle (A), and which branches of the clock tree ran in idle had not been measured.
     - moderate
     - ``make power-split`` groups the routed design's power by unit, register group and clock branch in both windows, and ``make power-stage`` measures an earlier stage on its own netlist with the router's estimate.
     - The split of release 1.0 in the run record, and each trial judged with ``make power-stage`` against release 1.0 measured the same way.
     - 1.0: 9.2 mW full load in the buffers behind gates, 1.06 mW of idle above the gates and 1.16 mW in the ungated branches and their 72 flops
   * - 40
     - The slices' S2 and S3 gates, the merge register and the record's tags opened on every valid beat, though two beats in three pass and these registers are read only for a failing beat (4.29 mW of flops at full load).
     - moderate
     - A failing-beat enable on the candidates, the S3 results, the merge register and the pattern and shift tags. Everything that a passing beat uses stays on its valid enable.
     - ``make first-fail-probe`` (patterns failing only at their first or last shift, or twice far apart, against the model), in CI and ``make signoff``, seen to fail on four wrong enables. The bench, mutants, state and log probes.
     - run 20: ``s2_candidate`` 2.454 to 0.927 mW, the slices' flops 9.35 to 7.13 mW at full load (A); mutants 29 of 30 and 18 of 20 as before
   * - 41
     - The tree builder's delay chains ran in idle above gates and SRAMs, and its ``sg13g2_buf_8`` and ``sg13g2_buf_16`` drove loads that a smaller buffer drives as fast.
     - moderate
     - After the tree is built, chains above gates move below them, chains above SRAM clock pins and synchronizer leaves go, leaf buffers become ``sg13g2_buf_4``, and other buffers take the smallest size within 40 ps. A smaller buffer list for the tree builder was tried and not taken, since it added levels and insertion delay.
     - Trials at global route against release 1.0, and the clock check on every routed build.
     - run 20: buffers behind gates 9.23 to 6.82 mW at full load, above the gates 1.06 to 0.89 mW and to ungated sinks 0.74 to 0.34 mW in idle (A); insertion 2.058 ns (A) and 2.162 ns (B)
   * - 42
     - The sequencer's 21 registers without a load enable ran on the bare clock in idle, 0.41 mW with the buffers that serve only them.
     - moderate
     - Two gates whose enable is the change of their group, so every register keeps its value at every edge. ``seed_busy_bank`` loads only with the move into slot 1, since its unknown schedule word made the enable unknown in four-state simulation.
     - The bench, the probes, the mutant run, the equivalence of the placed netlist, and the routed netlist's four-state reset check, which found the unknown enable.
     - run 20: the sequencer's idle power 0.127 mW to none; 51 flops ungated; four-state reset check passes on both steppings
   * - 43
     - Setup repair's power recovery could give slack back as smaller cells.
     - minor
     - Not taken. It resized 1,038 cells and rebuilt 98 cones for 0.06 mW at global route.
     - The trial in the run record.
     - not used
   * - 44
     - The power work could have moved the outlines, which the chip's floorplan holds.
     - minor
     - Both outlines stay as in release 1.0, B at 4,286 sites. ``make b-width`` is run only to see that B's width still lies in its band.
     - ``make check-floorplan`` and ``make check-floorplan-b`` on utilization, B's pin check against A.
     - run 20: 42.04% (A) and 47.96% (B), B's pins held to A's; ``make b-width`` gives 4,283 sites, inside the band
   * - 45
     - The interface document asked for resets held 30 ns with both clocks running and said nothing of a clock stopped while a reset is asserted.
     - minor
     - The interface document now states that every register that a reset clears takes its reset value at the assertion without a clock edge, and that the release needs both clocks for the last 30 ns. A release with a clock stopped is not tested.
     - The reset run with both clocks stopped and the state probe.
     - the stopped-clock resets pass in every run of the state probe
   * - 46
     - Release 1.1 must meet both power targets on both steppings and every target of the requirements.
     - moderate
     - One ``make signoff`` of one commit, then the release runs.
     - Run 20.
     - run 20: SIGNOFF PASS on both; A 28.87 mW and 1.643 mW, B 29.27 mW and 1.743 mW against targets of 29.7, 1.86, 29.8 and 1.81 mW; release runs SIGNOFF PASS on both (30 and 31 passed)
   * - 47
     - B's outline stage removed every buffer and set every standard cell unplaced, so A's spare buffers would go and the other spares land wherever B's placement pushed them. A pool made by a stage that B also runs would put a second pool in B or stop on repeated names, and B's frozen check against A would reject the added cells.
     - serious
     - The pool is made once, by a stage that only A runs. B's outline stage keeps every spare and its tie cells at A's places, fixed, and makes none. The spares are unplaced while B's rows are cut, because rows that hold a placed cell are not cut, and fixed again after.
     - B's frozen and equivalence checks against A's routed layout, and ``make check-spares-match``, which compares B's spare list with A's in name, kind, cell and place and must reject a list with one spare moved and one missing.
     - run 21: B's frozen check against A passes, the sign-off command's equivalence and, with antenna diodes taken out of both copies, the equivalence checker prove B equal to A, and the 523 spares agree in both lists; the match rejects the faulty list
   * - 48
     - A spare flop or gate has no clock. The tree stage's loop over late unit gates followed a spare gate's clock pin to its tie cell, which has no input, and stopped. The clock check would fail flops with no clock path to a port, the view check their unconstrained endpoints, and the stitcher a flop with no clock.
     - serious
     - The pool is named by one pattern in the settings. The tree stage, the clock check, the view check, the floorplan check, the power split and the idle power check meet the spares by that pattern and count and print them as one exception, and a spare counts only while its clock is tied low. The gating share is given with and without the spare flops. The pool goes in after the scan chains are stitched.
     - The tree stage's log and the clock and view checks on the release build, each with its count of spares. Each changed check was seen to fail on a layout with a flop or gate whose clock was cut.
     - run 21: the tree stage leaves 11 spare gates and 22 spare buffers alone in each stepping; the clock check counts 11 spare flops (99.0% gated with them, 99.2% without) and 11 spare gates; the view check finds 0 unconstrained endpoints on the 523 spares; chains 16 of 379 to 380 flops
   * - 49
     - A cell in the seed channel and a spare under a schedule SRAM are about 280 um apart in a straight line, but about 1,240 um by any route, since no signal crosses an SRAM row in the lower metals.
     - serious
     - Reach is measured along paths around the SRAMs and their halos, on a 5 um grid of the core, and every region that holds logic has groups of its own. The first measure ran on the die, so a path could pass a west-edge SRAM in the margin outside its halo; on the core, the first pool left a cell 672 um from a spare flop, and the pool was placed again.
     - ``make check-spares`` and ``make check-spares-b`` on both routed layouts, and ``make check-spares-fails``, which must fail with two groups taken out.
     - run 21: worst logic reach 279.6 um (A) and 279.8 um (B), clock kinds 560.1 um on both; without groups band1 and channel1 the check fails, with 381.7 um and 970.0 um
   * - 50
     - The metal-only release may add no cell, fill included, yet its own repairs could need a hold delay (A's hold margin was 0.024 ns in release 1.1), an antenna diode on a new long net, and a clock leaf for a new flop when every leaf already drives eight registers.
     - serious
     - Every group holds a hold delay cell and an unconnected antenna diode, and every clock group a leaf buffer beside its flop and a stronger buffer.
     - The spare list in ``hand_off/`` and the reach figures of the delay, diode and leaf kinds.
     - run 21: every logic cell has a delay cell within 276.1 um, a diode within 275.8 um and a leaf buffer within 560.1 um, on both steppings
   * - 51
     - A's cells next to the east pins stand about 280 um east of B's edge, and B's edge has no rows above the log SRAM's halo, so a port buffer 25 um above that halo could not have every kind within 300 um from any place that B keeps.
     - moderate
     - A placement blockage keeps A's own cells within 150 um of B's edge, and the spare stage moves the cells that global placement put beyond it to that line before legalization.
     - ``make check-spares`` on A, whose strip cells are among the cells measured.
     - run 21: 236 cells moved to the line; the strip's cells are measured with the rest of A and are within reach
   * - 52
     - The power split would have filed spare flops as gated flops and spare ties with the design's. It also filed the hold delay cells (``sg13g2_dlygate*``) with the latches.
     - minor
     - The spares are a class of their own, and the flop class takes only flops and latches.
     - ``make power-split`` on the release build.
     - run 21: 523 spare cells, 0.000 mW, in a class of their own in both steppings
   * - 53
     - The spares and the cells moved around them could cost timing, overflow, insertion delay or power, which are judged only at the end of a whole run.
     - minor
     - Global placement stays release 1.1's. Each pool was judged at detailed placement and global route and on whole trial flows against release 1.1, and routed only when those held.
     - The trials in the run record.
     - trials of three plans: setup at global route +0.131 to +0.167 ns, 1 or 2 gcell edges, ECO hold +0.062 to +0.087 ns; the second plan's expander gate was 12 ps inside its bound, and B's tree in the third took a longer trunk (see row 55)
   * - 54
     - The next release's frozen check starts from this release's routed layouts, so they must rebuild exactly.
     - moderate
     - The flow runs at a pinned thread count, and the run record gives the SHA-256 of each final DEF.
     - The build that wrote the committed views and run 21, each from a clean start.
     - run 21's final DEFs equal those of the build that wrote the committed views, and of a trial from release 1.1's global placement (SHA-256 in the integration notes)
   * - 55
     - Release 1.2 must meet every target of the requirements and release 1.1's power figures on both steppings.
     - moderate
     - One ``make signoff`` of one commit, then the release runs.
     - Run 21.
     - run 21: SIGNOFF PASS on both (29 and 30 passed); setup +0.355 / +0.341 ns, hold +0.049 / +0.062 ns, insertion 2.232 / 2.637 ns; A 28.87 and 1.683 mW, B 29.17 mW and 1.863 mW in idle, above release 1.1's 1.81 mW (listed as open); B's equivalence proof by the checker ended inconclusive on A's antenna diode and passed on the same build after the fix; release runs SIGNOFF PASS on both (30 and 31 passed)
   * - 56
     - The expander's unit gate hangs below the seed channel's branch point, the region farthest from the ``clk`` port. With insertion held to 2.35 ns, half is 1.175 ns, and the trunk adds a fixed delay above every gate. The tree stage's last step hangs a late gate from the net that feeds its driver, which below a branch point is the branch net or the trunk itself. It had to do so for this gate in run 21's B.
     - serious
     - Unit gates are planned loads of their regions' branch nets, and the specification budgets each region's branch output and latest unit gate against 1.175 ns. The last step leaves a unit gate that hangs from a branch net where it is, so it can never reach the trunk.
     - The unit-gate budget in the specification, and the clock check's latest unit gate on both release layouts.
     - run 22: latest unit gate 0.788 ns in A (the expander, on the north branch) and 0.682 ns in B (on the seed branch), against 1.175 ns; every unit gate within half the insertion delay in the clock check of both layouts, and the last step moved no gate
   * - 57
     - The tree builder may not build below fixed branch nets. It may root each subtree with a buffer of its own, or leave a small branch with no tree, and skew bounds hold within one tree, not between separate ones.
     - serious
     - A trial on release 1.2's placement of A came first. Given a list of nets, the builder builds on those alone and roots each with a ``sg13g2_buf_16``, which the tree stage takes out; it gave three SRAM pins a root and 0.40 to 0.66 ns of delay, so the SRAM rows are driven by plan. The trees below the gates come from one build of the whole clock, and the builder then builds on the regions' nets in one call, which keeps its skew bound across them. The trunk check bounds the skew between regions at 0.30 ns at both corners.
     - The builder trial in the run record, and the trunk check's skew figures on both release layouts.
     - trial: 4 roots on the trunk's nets and 119 under the gates when built per net, which took ``log_clk`` to 2.765 ns at global route; whole trees first and then the regions' nets gave 1.979 ns and 1.949 ns. Run 22: skew between regions 0.212 / 0.076 ns (A) and 0.269 / 0.101 ns (B) at the slow and fast corners, bound 0.30 ns
   * - 58
     - B is placed anew 281.76 um narrower, so many sinks land in another region than in A, and A's branch assignment and balance would leave B's skew to the builder again.
     - serious
     - B's tree stage runs the same trunk script on B's floorplan. Regions bounded by macros alone keep A's places and sizes, the band's halves are split at B's own core centre, and sinks join branches by B's placement. The trunk check holds B to its own plan.
     - B's trunk check, and B's ``clk`` insertion delay within 0.15 ns of A's.
     - run 22: B's trunk check passes at both corners on B's own plan, with band west's branch 70 um and band east's 211 um west of A's and every other trunk cell at A's place; ``clk`` insertion delay 2.024 ns in B against 2.008 ns in A. A first trial put B's north region 0.334 ns ahead of band west, and its branch became ``sg13g2_buf_4``
   * - 59
     - Every trunk buffer runs in idle, and B had 0.067 mW of room in run 20. A port buffer, a branch buffer a region, a delay at a branch point and a builder's root on each subtree would spend it.
     - serious
     - The builder's roots below the trunk are taken out, balancing uses the branch sizes and the builder's bound, never a delay cell above the gates, and the power split's class of clock buffers above the gates is held to run 20's figure in each stepping.
     - The power split of both release layouts against run 20's.
     - run 22: buffers above the gates 0.755 mW (A, 29 buffers) and 0.721 mW (B, 33) against 0.891 and 0.960 mW in run 20; the trunk's twelve cells 0.50 and 0.51 mW; idle 1.583 mW in both steppings
   * - 60
     - A spare flop's leaf buffer on a full leaf net makes a ninth load, which breaks the Liberty's fanout limit, and the metal-only release can add no cell to mend it.
     - serious
     - The integration notes forbid a leaf net or the trunk as a spare flop's clock, and a generated hand-off list gives each clock group the nearest gated clock nets with room for one more load, with their arrivals at both corners.
     - ``*_spare_clocks.tsv`` in ``hand_off/`` under the rebuilt check, and ``make check-spare-clocks-fails``.
     - run 22: the list gives four nets for each of the eleven groups in both steppings, the farthest nearest net 342.6 um (A) and 364.9 um (B); the fault case fails with the fanout limit at 1 and on a table cut short
   * - 61
     - A trunk judged only after routing costs whole runs, the SRAM pins' early arrival could be lost, and hold at the fast corner could move unseen.
     - minor
     - Each trunk was judged at global route with the router's estimate, against release 1.2 measured the same way, and routed only once it met the targets. The trunk check prints both corners and holds every SRAM clock pin at least 0.30 ns before the registers' mean arrival.
     - The trials in the run record, and the trunk check on both release layouts.
     - trials at global route: ``clk`` insertion 2.547, 1.988 and 1.979 ns for the three builds of the trunk against 2.264 ns for release 1.2, idle 1.419 (wrong trees), 1.729 and 1.546 mW against 1.733 mW. Run 22: SRAM pins lead the registers' mean by at least 0.956 ns (A) and 0.977 ns (B) at the slow corner, 0.374 and 0.385 ns at the fast corner
   * - 62
     - Release 1.3 must meet every target of the requirements and the release's own clock and power targets on both steppings.
     - moderate
     - One ``make signoff`` of the release commit, then the release runs.
     - Run 22.
     - run 22: SIGNOFF PASS on both (29 and 30 passed) and every project check passed, the trunk check included; setup +0.361 / +0.362 ns, hold +0.048 / +0.037 ns, ``clk`` insertion 2.008 / 2.024 ns, ``log_clk`` 1.939 / 1.623 ns; A 28.67 and 1.583 mW, B 29.17 and 1.583 mW; B strict-equivalent to A; release runs SIGNOFF PASS on both (30 and 31 passed)
   * - 63
     - ECO 1 changes the log's data word, and ``write_data`` drives the log memory's data pins with no register between. A patch taken from the changed registers' cones alone holds the two new registers and their next state, and the layout counts the number but never writes it.
     - serious
     - The patch is derived from every compare point that changed between release 1.3's synthesis and the patched RTL's: the two registers and the data pins ``A_DIN[28:24]`` and ``A_DIN[1:0]``. The patch table connects all of them.
     - The sign-off command's ``rtl`` and ``equiv`` checks on the ECO layouts, run on the whole patch before the layouts were signed off.
     - trials before run 23 (row 23t of the run table): ``rtl`` 7 of 7 items passed on A's ECO layout, the new registers and the macros' pins included; ``equiv`` 6 of 6 against the reference of row 68; ``frozen`` 5 of 5. A first version of the table with index bit 4 built from the wrong polarity of ``w4`` failed the equivalence checker at ``A_DIN[28]``. Run 23: ``rtl`` 7 of 7, ``equiv`` 6 of 6 and ``frozen`` 5 of 5 on both ECO layouts
   * - 64
     - The integration notes promise that a spare flop taken into use stays off the chains and that B keeps A's chains. Stitching the new registers into the nearest chain could pick different chains in A and B, since B was placed anew, and would move every later flop of the chain.
     - serious
     - The two sequence registers stay on no chain in both steppings, with their scan pins tied low as the pool left them. The integration notes list them with the free spare flops as the block's unscanned registers, with the reason.
     - The scan shift check through release 1.3's sixteen chains on both ECO layouts.
     - run 23: ``make eco-checks`` shifts all 16 chains cleanly on both ECO layouts
   * - 65
     - The layouts rebuild bit for bit only at the Makefile's 8 threads. Four sign-off runs at fewer threads could start the ECO from a base that was never released, and four runs at 8 threads on the same cores would not end in three hours.
     - serious
     - ``make signoff`` builds both bases at 8 threads and stops unless both final DEFs have release 1.3's SHA-256 (``eco/base.sha256``). The ECO stages then run, and the four sign-off runs go side by side, each with its checks on cores of its own (0-3, 4-7, 8-11, 12-14).
     - The sum check in the recorded run, ``make eco-base-check-fails`` on a base with one spare moved by a site, and each part's cores and time in the run record.
     - run 23: both bases OK, the changed base rejected; the four parts' times are in the run record
   * - 66
     - CI had 380 s left in release 1.3. A reroute of an ECO takes 6 to 12 minutes at this size with a plain detailed route, and a bench run for each new configuration would double the bench time, though both share one design and bench.
     - serious
     - CI runs the patched bench once, for A's ECO configuration, and the ECO stage on the routed A that it already builds reroutes only the patch's own nets, followed by the frozen check alone. The rest stays in ``make signoff``.
     - The measured CI time in the README.
     - CI on a clean clone of the release commit d3f3957: 22 of 22 in 586 s on 4 cores beside the release runs of run 23; the ECO stage and its frozen check took 70 s
   * - 67
     - The spare scripts counted every ``spare_*`` cell as free, so the reach would still print 560.1 um for flops with the east band's two flops in use, and a ``used`` column in release 1.3's lists would change release 1.3's views under its rebuilt check.
     - serious
     - The ECO stage writes the list of the spares it used. The list, reach and clock commands read it with ``--used``, reach leaves the used cells out and lists every place beyond a bound, and only the ECO's own lists carry the ``used`` column.
     - The reach of the remaining pool on both ECO layouts, release 1.3's lists under their rebuilt check, and ``make check-spares-eco-fails``.
     - run 23: release 1.3's configurations pass ``rebuilt``; the remaining pool's reach is in the run record, with the flops at up to 879 um from band4 and the places beyond the bounds in the README
   * - 68
     - A fresh synthesis of the patched RTL rebuilds the slices' counts differently from release 1.3's netlist, which the layout keeps, so the equivalence proof of the layout against it can be left undecided.
     - minor
     - ``files.synth`` is release 1.3's synthesized netlist with the cones of the changed compare points copied in from the fresh synthesis (``make eco-reference``). The ``rtl`` check relates the layout to the patched RTL.
     - The ``equiv`` check against the fresh synthesis and against the reference.
     - trials before run 23: against the fresh synthesis 5 of 6067 registers undecided (``s3_count`` of slices 2 and 5); against the reference 6 of 6 items passed in 32 s; run 23: 6 of 6 on A's ECO layout against the reference, and on B's against A's ECO netlist
   * - 69
     - A pool diode on a clock net with eight loads would be a ninth load, and the flow's do-not-touch marks on the spares and tie nets would stop the ECO from reconnecting them or could be left cleared on cells that it never used.
     - minor
     - Antennas on clock nets are mended by a layer change alone, the stage types a new net driven from a clock buffer as a clock net, and it clears the mark on each cell and net that it reconnects and puts the base's marks back on everything else.
     - The stage's report and check.
     - run 23: no antenna violation and no repair needed in either stepping
   * - 70
     - The first version of the patch put two long loads on the counter header select ``_02834_`` and two gates and a 400 um wire on a data pin's old path, both on the path from the record queue's count to the log memory's data pins.
     - moderate
     - Each select feeds one spare buffer, the gated index bits are formed near the word counter and the last gate of bits 25 to 28 stands in band23 beside the pins, so an old value crosses one gate.
     - The router's extraction of both ECO layouts at the data pins, and sign-off's slack.
     - first version: B -0.371 ns at ``A_DIN[25]`` (base +1.60 ns); released table, run 23's layouts: the seven pins keep at least 0.686 ns (B) and 1.246 ns (A), worst setup and hold as in release 1.3
   * - 71
     - The clock check's skew line counted the SRAM clock pins, which arrive early by design, and the trunk pictures' labels overlapped the macros.
     - minor
     - The line counts registers alone and says so, and the pictures set names where they cover the fewest lines.
     - The clock check on both layouts, and the pictures in ``runs/``.
     - clk skew over registers 0.996 ns (A) and 1.034 ns (B) on release 1.3's layouts, against 1.572 ns with the SRAM pins
   * - 72
     - Release 1.4 must meet every target of the requirements and ECO 1's own targets on both steppings, with release 1.3's configurations still signed off.
     - moderate
     - One ``make signoff`` of the release commit for all four configurations, then the release runs of both ECO configurations.
     - Run 23.
     - run 23: SIGNOFF PASS on all four configurations (29, 30, 31 and 30 passed) and every project check passed; release runs of both ECO configurations SIGNOFF PASS (32 and 31 passed). ECO layouts: setup +0.361 / +0.362 ns, hold +0.048 / +0.037 ns, 71 nets rerouted, no cell changed, ``clk`` insertion 2.072 / 2.095 ns read back from the DEF (release 1.3 read the same way: equal), power check 28.67 and 1.583 mW / 29.17 and 1.583 mW
   * - 73
     - The first plan of the grade, at 160 MHz, scaled the port budgets with the period. With the 140 MHz budgets kept in ns, the feedthrough from ``cap_valid`` and ``cap_first`` to ``cap_ready`` has 6.25 - 2 × 2.9 - 0.21 = 0.24 ns at 160 MHz, and 0.65 ns at 150 MHz, against the 0.77 ns that it takes in release 1.3. Scaled budgets only hold if the neighbours meet the same shares.
     - serious
     - The grade runs at 150 MHz, and its budgets are the chip's, each interface's share of the period (2.70, 3.36 and 2.98 ns at 6.66 ns), which leaves the feedthrough 1.05 ns. The integration notes state what each neighbour must meet. A registered ``cap_ready`` would change the interface and is not part of the release.
     - Sign-off timing of the feedthrough with the grade's budgets, and the integration notes' table of the neighbours' budgets.
     - run 25: ``cap_ready`` +0.365 ns setup at the slow corner and +0.181 ns hold at the fast corner in sign-off (G1: +0.358 ns setup); the budgets in the integration notes, "150 MHz grade (release 1.5)"
   * - 74
     - A clock gate samples its enable at its own clock pin, and a unit gate's pin sees the clock 1.1 to 1.3 ns before its registers. In B's release 1.3 layout the worst path is the flag gate's enable from ``u_cmd.holding_valid``, at +0.362 ns, which the same delays take to -0.53 ns at 6.25 ns. The RTL may not change, and the idle limit left little room for moving gates down the tree.
     - serious
     - The grade runs at 150 MHz, where the same path is at -0.12 ns and can close by the gate's place, the enable logic's sizing and placement and the gate's depth in the tree. The path class report times the class at placement, after the tree and after routing, and the power limits carry 5% for the new implementation.
     - Sign-off setup on every clock gate enable at the slow corner, the path class report, and the idle power check after the fixes.
     - run 25: all 119 gate enables at least +0.405 ns in sign-off (the flag gate, from ``cap_valid``), and +0.821 ns from ``u_cmd.holding_valid`` in the path class report (G1: +1.096, +0.170 and +0.202 ns at placement, after the tree and routed); idle 1.758 mW against 1.78 mW, 0.022 mW to spare (an ``sg13g2_buf_8`` north tap with a tree from the tree builder below it cost 0.09 mW more and gave 1.838 mW)
   * - 75
     - The workload's window of about 3,600 beats ends long before the log's surplus at one failing beat in three can fill the log memory and lower ``cap_ready``. The testbench therefore prints one beat a cycle, as it printed 8,963 Mb/s at 7.14 ns, and a goal set at the log's long-run rate would pass a design that loses beats in the window.
     - serious
     - The goal is one beat a cycle, at least 9,600 Mb/s at 6.66 ns (64 / 6.66 ns = 9,610 Mb/s), with as many beats as cycles in the window. The specification gives the long-run rate under dense failures.
     - The testbench's workload at ``+period_ns=6.66``.
     - workload at 6.66 ns in sign-off's bench and in the log probe: 9,609 Mb/s against the goal of 9,600 and "3580 beats in 3580 cycles", every chain word within 6 edges of its take; the log probe's dense run: 101 beats in 200 cycles with every beat failing, every chain word within 8 edges
   * - 76
     - B's core is 3,009,513 um² with 754,327 um² of macros and 692,948 um² of standard cells at 48.09%. Five percent more standard-cell area gives 49.24%, while the plan's first limit of 50.5% allowed 10.5% more.
     - serious
     - Placed utilization at most 49.25% with the spare pool, set in the grade's settings, which the floorplan check reads.
     - The floorplan check on the placed grade, and ``make check-floorplan-fails`` with a floorplan over the limit of the grade's settings.
     - run 25: 48.04% with the pool, 47.84% without it
   * - 77
     - The plan took a read delay below the specification's 5.29 ns and 0.26 ns of derate, which leave 0.49 ns at 6.25 ns before the scan flop's setup. The 0.30 ns lead of the SRAM clock pins was held against the registers' mean, while a read path depends on the clock of its own capturing register.
     - serious
     - The read budget counts 5.55 ns, which leaves 0.90 ns at 6.66 ns and about 0.70 ns after setup. Every SRAM clock pin must arrive no later than the clocks of its own capturing registers, besides its lead on the mean, and the trunk check finds those registers and fails on a late pin.
     - Each SRAM's lead on its own capturing registers in the trunk check at both corners, ``make check-trunk-fails`` with an SRAM clock made late, and the SRAM to register paths in sign-off.
     - run 25: leads on the own capturing registers at least 0.947 ns (slow) and 0.374 ns (fast), on the mean at least 0.965 and 0.379 ns; sign-off at least +1.43 ns on every SRAM read path on ``clk`` and +3.65 ns on the log SRAM's read on ``log_clk``
   * - 78
     - At 6.25 ns the two clocks were exactly 5 to 8, so the testbench would have seen fewer phases of the crossings than at 7.14 ns. The full-load limit had not taken the cell area's growth.
     - minor
     - At 6.66 ns the clocks repeat after 333 ``log_clk`` periods, against 357 at 7.14 ns. The full-load limit takes the same 5% as the cell area.
     - The testbench at ``+period_ns=6.66``, and the power check.
     - run 25: full load 30.210 mW against 32.8 mW
   * - 79
     - Release 1.5 must meet every target on all five configurations in one run of its release commit. The first such run, of the commit before the release, started the five sign-off commands at once, and together with their layout checks they needed more than the machine's 47 GB, so the kernel killed A's ECO sign-off.
     - serious
     - ``make signoff`` runs its parts on four lanes of cores, at most four sign-off commands at once, the next part starting on the first lane that comes free.
     - One ``make signoff`` of the release commit for all five configurations, then the grade's release run.
     - run 24 stopped after the kill; run 25: SIGNOFF PASS on all five configurations (30, 31, 32, 31 and 30 passed for A, B, A's ECO, B's ECO and the grade) and every project check passed, in 97 minutes; the grade's release run SIGNOFF PASS, 31 passed, record lines equal
   * - 80
     - ``log_rst_n`` alone falls mid-pattern shortly before a ``clk`` edge with a beat on offer. Its assertion reached ``link_rst_n`` without a synchronizer, so ``cap_ready`` fell between edges while the sender's register could still count the beat as taken, and the S0 gate, the sequencer's shift count, the map's pattern gate and the fail counters saw the fall at their own arrival times. The beat was lost, or taken by some of them only, and every later mask change of the pattern then landed a beat late, with nothing at the ports to show it. A simulation at zero delay decides every transfer at the edge and cannot see it.
     - serious
     - The core side samples ``log_rst_n`` through two flops in ``clk`` (``u_link_reset``), which ``rst_n`` clears asynchronously. ``cap_ready`` and every register on ``link_rst_n`` change just after the second edge that samples the reset low, the second or third after the fall. With ``clk`` stopped a log reset alone does not lower ``cap_ready``, which is low four ``clk`` edges after the clocks restart. The interface document gives when ``cap_ready`` falls and which beats' records are lost.
     - ``make corner-probe`` (``tb/xru_corner_probe.sv``), case ``log_reset_edge``: ``log_rst_n`` falls at 10% to 90% of a cycle with a beat on offer, and ``cap_ready`` must keep its value until the next edge. The testbench's log resets with the clocks stopped check ``cap_ready`` four edges after the restart.
     - RTL before the fix: ``cap_ready`` fell before the edge in all nine phases. Changed RTL: it keeps its value to the edge in all nine, and beats are taken again 17 or 18 edges after the release
   * - 81
     - ``rst_n`` falls during a north port write, within the macros' setup and hold window before a ``clk`` edge. The command unit's ``input_valid``, ``holding_valid``, ``mode`` and ``index`` cleared asynchronously, and the seed memories' enable, write and address followed them through logic bit by bit, so a macro could see the write still enabled with the bank or row part way to 0 and overwrite a seed that the reset keeps. A schedule write's enable depends on ``active_bank``, which the reset set asynchronously, so bank 0 could take the write at the edge where it flipped.
     - serious
     - The command unit and the sequencer take the core reset through two flops in ``clk`` (``u_memory_reset``), so their registers and the pins of the seed and schedule memories change only at the second or third ``clk`` edge after ``rst_n`` falls. ``pm_ready`` still falls at once, from the core reset's own synchronizer, and rises only once the command unit has left its reset, which its register takes as data. A word already taken may still be written to its own row, and no other row changes.
     - ``make corner-probe``, case ``core_reset_pins``: ``rst_n`` falls at 10% to 90% of a cycle during a seed write to index 0x2A7 and during schedule writes to each bank, and no enable, write or address pin of those memories may change before the next edge.
     - RTL before the fix: six pin changes before the edge in each of the 27 resets. Changed RTL: none
   * - 82
     - A log reset that the core side sees after the edge that writes a counter record's last word and before the next. ``counters_clear`` and ``counter_sequence`` acted at the last word's write, but the dump request was acknowledged an edge later, and ``link_rst_n`` cleared ``special_state`` in between. The dump ran again after the flush on the cleared counters with the next number, and every later dump was numbered one higher, so a reader took the extra record for the next dump's.
     - serious
     - The dump request is acknowledged at the edge that writes the last word (``dump_ack`` is ``counters_clear``), so the clear, the new number and the end of the dump are one event. A log reset seen before that edge restarts the dump with the same number, and one seen at it or later leaves a gap in the numbers.
     - ``make corner-probe``, case ``dump_reset``: a log reset 20 to 50 edges after a dump's processing edge, one offset a round, with patterns and dumps after it, and every counter record and number received checked against the interface document's rule, on the RTL with and without ECO 1's patch.
     - RTL before the fix: at offset 35 a counter record that no dump asked for, and with ECO 1's tags the next two dumps numbered one high. Changed RTL: dump interrupted at 13 offsets and written whole and discarded at 18, never written twice, on both
   * - 83
     - A ``TAPS`` write processed while a mask is being filled. The expander stepped with the live tap register in every fill cycle, so the mask took the old taps for its first steps and the new ones for the rest (2(j + 1) old steps at 640 chains for a write processed j edges into the fill), which is neither expansion.
     - moderate
     - A ``TAPS`` data word waits in the command unit while a fill starts or runs (``fill_start`` or ``fill_valid``), so every fill steps with one tap value. A first form that registered the taps at each fill's start took 64 flops, which put A and B 0.08 and 0.03 points over their utilization targets.
     - ``make corner-probe``, case ``taps_fill``: a ``TAPS`` data word processed 0, 1 and 2 edges into a fill, and the fill and the restarted pattern's map compared with the old and the new expansion.
     - RTL before the fix: a mask of neither for the writes at the fill's first two edges. Changed RTL: the old taps' mask in all three
   * - 84
     - Every beat failing, from an idle log. ``deadline_ok`` counted a failing beat loaded at the coming edge even when ``cap_ready`` was low for it, so every refusal was followed by two more, and beats were taken at 0, 1, 2, 6, 7, 8, 12 and so on, where the specification's example under "Admission" takes 0, 1, 2, 4, 6, 8.
     - moderate
     - The beat at the coming edge is counted as failing only if it is taken there. ``cap_valid``, and ``cap_first`` through ``cap_ready``, join the admission register's input path, and ``cap_ready`` itself keeps its one gate.
     - ``make corner-probe``, case ``admission``: a pattern of failing beats offered at every edge, each take counted from the first.
     - RTL before the fix: 0 1 2 6 7 8 12 13 14 18 ... Changed RTL: 0 1 2 4 6 8 ... 28, as in the example
   * - 85
     - Scan shift of an idle block after reset. In shift every clock gate is open and registers load values that the functional invariants do not allow, and the sequencer's three assertions had no disable, so two of them failed within the first shift cycles.
     - minor
     - Every assertion in the RTL (sequencer, record builder and log FIFO) is disabled while ``test_mode`` is 1. The sequencer's are also off until its own reset, which comes two edges after ``rst_n``, has cleared the state of power-up. The interface document states that functional operation after scan test starts with both resets.
     - ``make corner-probe``, case ``scan_shift``: 2,000 shift cycles at 20 ns with the functional inputs quiet. A failed assertion fails the case.
     - RTL before the fix: 2,966 assertion failures in shift. Changed RTL: none in shift. The first form of the change failed two assertions at the first two ``clk`` edges of every case, before the power-up reset had reached the sequencer; with the sequencer's own reset in their disable, none
   * - 86
     - The flops that sample ``rst_n`` and ``log_rst_n`` in ``clk`` are timed only if the reset ports have an input delay. The first layout run gave the log reset its delay on ``log_clk``, at 40% of 10 ns, and its paths failed their 6.0 ns bound at 150 MHz by 0.11 ns, because input delays count from the mean clock arrival.
     - moderate
     - Both reset ports get an input delay on ``clk`` of 40% of its period, the test ports' share. Only the wire to the synchronizers is bounded, by ``set_max_delay`` of 7.0 ns (6.0 ns at 150 MHz), and hold is not checked on it.
     - Sign-off timing of every layout, and the flow's check for unconstrained endpoints.
     - first layout run: -0.11 ns on the log reset's 6.0 ns bound at 150 MHz; no layout with the constraints above has been signed off yet
   * - 87
     - ``rst_n`` falls between ``clk`` edges while the core side hands a record's pointer to the log side: the request is up and the log side has seen it but not acknowledged it, and the log side is part way through a counter record with ``log_ready`` low. The pointer request and the held pointer cleared at once, but the log side still saw the request for up to two ``log_clk`` edges and took the held pointer, now 0 or part way to it, as its write pointer. Its drain then stopped at that pointer, in the middle of the counter record (at word 512 when the record crossed the wrap), so data words 15 to 31 never came.
     - serious
     - The held pointer has no reset, and a flag that a complete record waits replaces the comparison of the held pointer with the record end, so a pointer left unchanged after a flush cannot hide the next record. Only the request clears at once on the core reset (``link_rst_n``); the rest of the core side's handshake takes the reset at an edge (``write_rst_n``), and its copy of the request (``ptr_busy``) blocks the next load until the acknowledge. The log side takes the last pointer handed over or none, and finishes its record within it.
     - ``make corner-probe``, case ``handover_reset``: 248 failure records sent, a counter record across the wrap with two words out and ``log_ready`` low, failing beats of a new pattern, and ``rst_n`` falling at 10% to 90% of a cycle while the request is up, synchronized and not acknowledged, on the RTL with and without ECO 1's patch; the counter record must come out whole and nothing after it.
     - RTL before the fix: in all five phases the counter record stopped after 16 words and stayed open. Changed RTL: whole in all five, on both RTL versions
   * - 88
     - ``rst_n`` falls between ``clk`` edges while failing records are written to the log memory behind a counter record that the log side is still sending. The record builder's write enable (from its state, cleared by the core reset) and the write pointer (cleared by ``link_rst_n``) went to 0 at the fall, with no ``clk`` edge, so a fall within the macro's setup and hold window could write a failure record's word at an address part way to 0, which can be a row of the counter record that is still to be sent.
     - serious
     - Every register that drives the log memory's write enable, address or data takes the core reset through two flops in ``clk``: the record builder (``memory_rst_n`` and ``write_rst_n``), the S4 register, the input register's pattern number and the log FIFO's core side. The record builder's unit clock enable still clears at once, and the write port's own state keeps the unit clock until its reset. ``cap_ready``, ``pm_ready`` and ``omap_valid`` still fall at once. Records written in the edges before that reset lie behind every record handed over, and none is handed over.
     - ``make corner-probe``, case ``write_port_reset``: a counter record in rows 0x18 to 0x38 with two words out and ``log_ready`` low, failing records written behind it, and ``rst_n`` falling at 10% to 90% of a cycle during a write; no write enable, address or data pin of the log memory may change before the next edge, and the counter record must come out whole.
     - RTL before the fix: enable, address and data all changed at the fall, to 0, 0x00 and the write port's idle word, in all nine phases, while the write of row 0x39 was under way; at zero delay the counter record still came out whole. Changed RTL: no pin change before the edge, and the counter record whole, in all nine, on both RTL versions
