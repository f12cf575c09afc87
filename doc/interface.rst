Debrecen-XRU interface
======================

Debrecen-XRU takes one scan shift beat a cycle from the capture front end, compares it with the expected response, and works out which internal scan chains can explain the failing compactor outputs. It logs the first three such chains of every failing beat on the failure log, keeps a fail counter per compactor output, and sends a map of the chains observed in each pattern to the observability port. The masks that decide which chains are observed come from seeds and a schedule that the pattern memory controller loads through the north port.

This document gives what is seen at the ports. It is written so that a testbench and a reference model can be built from it alone. Cycle numbers count rising edges of ``clk`` unless stated otherwise, and a transfer on a valid/ready port happens at an edge where both are high. "Taken at edge t" means that the block took the word or beat at edge t.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.14 ns (140 MHz)
   * - ``log_clk``
     - in
     - 1
     -
     - log clock, 10 ns (100 MHz), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``log_rst_n``
     - in
     - 1
     - async
     - log reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, 0 in the RTL
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 1, 1
     - ``clk``
     - beat handshake, west
   * - ``cap_resp``
     - in
     - 64
     - ``clk``
     - observed compactor outputs
   * - ``cap_exp``
     - in
     - 64
     - ``clk``
     - expected values
   * - ``cap_xmask``
     - in
     - 64
     - ``clk``
     - X flags, 1 where the expected value is unknown
   * - ``cap_first``, ``cap_last``
     - in
     - 1, 1
     - ``clk``
     - beat is shift 0 of a pattern, beat is the last shift of a pattern
   * - ``pm_valid``, ``pm_ready``
     - in, out
     - 1, 1
     - ``clk``
     - command word handshake, north
   * - ``pm_data``
     - in
     - 64
     - ``clk``
     - command words
   * - ``omap_valid``, ``omap_ready``
     - out, in
     - 1, 1
     - ``clk``
     - observability map handshake, south
   * - ``omap_data``, ``omap_last``
     - out
     - 64, 1
     - ``clk``
     - map word, last word of a map
   * - ``log_valid``, ``log_ready``
     - out, in
     - 1, 1
     - ``log_clk``
     - failure log handshake, east
   * - ``log_data``
     - out
     - 32
     - ``log_clk``
     - log word

Every port follows the usual valid/ready rules. A sender keeps valid and data steady until the transfer, and its valid and data must not depend combinationally on the far side's ready. The block's ``pm_ready`` is a register output. ``cap_ready`` is a register output gated by one combinational term, which pulls it low in any cycle in which ``cap_valid`` and ``cap_first`` are both high and the block cannot judge that start at the coming edge (see "Refused pattern starts"). No other input reaches ``cap_ready``, in particular not ``cap_last`` or the beat's data. Both ready signals may fall while the far side's valid is high. ``cap_ready`` and ``pm_ready`` also fall as soon as the core reset is asserted, and ``cap_ready`` falls just after a ``clk`` edge on the log reset alone (see "Resets"). The block's ``omap_valid`` and ``log_valid`` never fall before their transfer, and their data does not change while valid is high.

The path from ``cap_valid`` and ``cap_first`` to ``cap_ready`` passes through the block within one cycle of ``clk``. Its timing is given below, with every figure counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - segment
     - max (setup, slow corner)
     - min (hold, fast corner)
   * - sender, from its clock edge to ``cap_valid`` and ``cap_first`` at the block
     - 2.9 ns
     - 0 ns
   * - inside the block, to ``cap_ready``
     - 1.13 ns
     - the hold uncertainty (0.05 ns) plus the clock arrival spread
   * - from ``cap_ready`` to the sender's register, setup included
     - 2.9 ns
     - 0 ns

The block's share is what the 7.14 ns period leaves after both 2.9 ns budgets and the 0.21 ns setup uncertainty. On the hold side the path must still take the 0.05 ns hold uncertainty plus the spread that on-chip variation gives the clock arrival at the reference register (about 0.1 ns at the fast corner), so layout places a delay cell on it.

Beats and the compare
---------------------

A beat carries 64 observed values ``resp``, 64 expected values ``exp`` and 64 X flags ``x``. For compactor output ``k``:

* ``fail[k] = (resp[k] ^ exp[k]) & ~x[k]``
* output ``k`` is X when ``x[k]`` is 1, whatever ``resp`` and ``exp`` are.

A beat is failing when any ``fail[k]`` is 1.

The block counts patterns and shifts from the framing bits. The pattern number resets to 4095 and goes up by one, modulo 4096, at every beat taken with ``cap_first`` high, so the first pattern after a reset is number 0. The shift number is 0 on a beat with ``cap_first``, and one more than on the previous beat otherwise, modulo 65536. It resets to 0, so a beat without ``cap_first`` that comes first after a reset has shift number 1. A beat may carry both ``cap_first`` and ``cap_last`` (a pattern of one shift).

Chains and the family code
--------------------------

The block models ``CHAINS`` internal chains (a parameter, a multiple of 64 from 384 to 640, set to 384 in this design). Chain ``c`` is numbered ``c = 64*w + i`` with ``w = c / 64`` and ``i = c % 64``. It reaches the three compactor outputs

* ``a(c) = i``
* ``b(c) = (i + w + 1) % 64``
* ``d(c) = (i + 2*w + 3) % 64``

The three outputs of a chain are distinct, no two chains have the same three outputs, and every output is reached by ``3*CHAINS/64`` chains. For example chain 130 (``w = 2``, ``i = 2``) reaches outputs 2, 5 and 9.

With ``m[c]`` the chain's bit of the active mask (1 masks the chain):

* chain ``c`` is a candidate when ``m[c]`` is 0, at least one of ``fail[a]``, ``fail[b]``, ``fail[d]`` is 1, and each of the three outputs is failed or X;
* chain ``c`` is observed when ``m[c]`` is 0 and at least one of its three outputs is not X.

Masks
-----

Mask generator
~~~~~~~~~~~~~~

A mask is expanded from a 64-bit seed with the 64-bit tap register ``TAPS``. One step of the generator is

.. code-block:: text

   carry = state[63]
   state = (state << 1) mod 2^64
   if carry: state = state ^ TAPS

Mask word ``w`` (chains ``64*w`` to ``64*w+63``, chain ``64*w+j`` in bit ``j``) is the state after ``w+1`` steps from the seed. For example, with ``TAPS = 0x1B`` and seed ``0x8000_0000_0000_0001``, word 0 is ``0x0000_0000_0000_0019`` and word 1 is ``0x0000_0000_0000_0032``.

Schedule entries
~~~~~~~~~~~~~~~~

The schedule is a list of 32-bit entries in one of two banks of 256 entries.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``first``: the entry is the first of a pattern
   * - 30:26
     - reserved, written as 0
   * - 25:16
     - ``seed``: seed index, 0 to 1023
   * - 15:0
     - ``shift``: shift at which the mask applies, ignored when ``first`` is 1

Seeds live in a memory of 1,024 words, written through the north port. The contents of the seed and schedule memories are undefined until written.

Which mask a beat uses
~~~~~~~~~~~~~~~~~~~~~~

The mask of an entry is expanded from the seed that the entry names. The active bank is walked in order from entry 0, and at most one entry is applied per beat. An applied entry's mask is the active mask from that beat until the next entry is applied.

* A beat with ``cap_first`` applies the next entry if that entry has ``first`` set. This is the normal pattern start.
* A beat without ``cap_first`` applies the next entry if that entry has ``first`` clear and its ``shift`` is at most the beat's shift number. An entry whose shift has already passed is therefore applied at the next beat.
* An entry with ``first`` set is never applied by a beat without ``cap_first``, so the rest of a pattern keeps its last mask.

Two cases are errors, and both give an event record (see below):

* Mismatch. A beat with ``cap_first`` finds a next entry with ``first`` clear (the previous pattern ended before its schedule did). The entries up to the next one with ``first`` set are skipped, and every beat of the new pattern uses the all-ones mask, so nothing is a candidate or observed in it.
* Underrun. A beat with ``cap_first`` finds no entry left in the active bank and no commit waiting. Every beat of that pattern uses the all-ones mask, and ``cap_ready`` stays low from then until a commit is processed.

After a reset the active mask is all ones, and ``cap_ready`` stays low until the first commit has been processed and its first mask is ready.

A mismatch that finds no later entry with ``first`` set skips to the end of the bank, so the next pattern start is an underrun unless a commit is waiting. Beats between a ``cap_last`` and the next ``cap_first`` follow the same rules as any beat without ``cap_first``, unless a commit drops the entries that the pattern left (see "Banks and commits").

A restart is a beat with ``cap_first`` taken while a pattern is still open, that is, with no ``cap_last`` since its ``cap_first``. A restart is judged by the rules for any pattern start above, whatever the time since the last mask change, pattern start or commit:

* If a commit waits, the restart switches banks like any other ``cap_first`` and is judged on the new bank's entry 0 by the three rules below. The old bank's remaining entries are dropped without an event.
* If the interrupted pattern still has entries to come in the active bank, the next entry has ``first`` clear and the restart is a mismatch (event code 0x11). Those entries and any others up to the next one with ``first`` set are skipped, and every beat of the restarted pattern uses the all-ones mask.
* If the next entry has ``first`` set, it is applied, and the restarted pattern runs normally. This is also the case when the interrupted pattern itself started with a mismatch, because that mismatch has already skipped its entries.
* If no entry is left and no commit waits, the restart is an underrun (event code 0x10).

For example, take an active bank that holds a pattern's first entry, a change at shift 8 and the next pattern's first entry. A restart at shift 4 is a mismatch, because the change at shift 8 is still to come, and a restart at shift 9 applies the next pattern's first entry. If a commit had been processed during shift 2, a restart at shift 4 would apply the new bank's entry 0 instead, and the change at shift 8 would never be used.

Refused pattern starts
~~~~~~~~~~~~~~~~~~~~~~

The sequencer works on up to three entries of the active bank ahead of the beats: the next entry, whose mask is in the shadow or being filled, the entry after it with its seed already read, and one more that has been read from the schedule memory. A mask fill takes ``F`` edges, ``CHAINS/128`` rounded up (3 at 384 chains). A pattern start is judged at the edge where it is taken, so the block takes a start only once its outcome is known and, if it applies an entry, that entry's mask is complete.

After a ``cap_last`` the registered ``cap_ready`` stays low for every beat, with or without ``cap_first``, until the next start can be judged. A start can also come before that point, for example a restart, a start after beats outside a pattern, or a start after beats outside a pattern during which a commit was processed. The block then refuses it: ``cap_ready`` is low in every cycle in which ``cap_valid`` and ``cap_first`` are both high and the start cannot be judged at the coming edge. Beats without ``cap_first`` are not refused this way. A beat without ``cap_first`` whose mask change is due before its mask is complete is held by the registered ``cap_ready`` instead. While ``cap_valid`` is low the refusal does not show, so a high ``cap_ready`` does not promise that a start offered next will be taken.

A refused start must stay on offer, unchanged, until it is taken, as on any valid/ready port. The block relies on this. While a commit waits, a start that is on the port at an edge without being taken ends the running pattern, whatever held ``cap_ready`` low, and the old bank's entries that the pattern had left are dropped (see "Banks and commits"). If the sender withdrew such a start, the beats after it would keep the last mask up to the next start, which switches banks. Without a waiting commit an offer that is not taken changes nothing. Our testbench asserts that its own driver never changes or withdraws a beat on offer. Every start is judged at its take by the rules above, so its mask, its records and its place among events and commands all count from that edge.

The edge at which a refused start is taken depends on where the sequencer is in the bank, so it is free within the bounds below. In them ``o`` is the first edge at which the start is offered, and ``c`` is the processing edge of a commit processed after ``o`` and before the take. Every bound is reached, in the cases that the paragraphs after the table describe. The testbench checks the bounds, and the refusal probe drives each longest case and checks that its start is taken exactly at the bound.

.. list-table::
   :header-rows: 1

   * - case
     - taken at the latest at edge
     - at 384 chains
   * - no entries being skipped after a mismatch, or the start switches banks
     - ``o + F + 6``, or ``c + F + 6`` if a commit is processed at ``c`` during the refusal
     - ``o + 9`` or ``c + 9``, and at most 11 edges refused unless the start waits for a commit
   * - no commit waiting, entries being skipped after a mismatch taken at ``m``, ``n`` of them (the mismatching one included)
     - ``m + 3n + F - 2`` if the skip ends on an entry with ``first`` set, ``m + 3n - 2`` if it reaches the end of the bank (``m + 3`` for ``n = 1``), and never before the mismatch's event record is written
     - at most ``m + 766``, and at most 765 edges refused
   * - every beat after a ``cap_last`` taken at ``l``, outside a skip
     - ``l + F + 6``
     - ``l + 9``

The longest case outside a skip is a switch to a bank whose entry 0 has not been read yet. A start reaches it when it finds a commit waiting before the fetch has turned to the new bank (see "Banks and commits"), for example a restart that leaves six changes of its pattern unused. The fetch turns at ``o + 1``, the schedule memory is read at ``o + 2`` and the seed memory at ``o + 4``, the fill starts at ``o + 6``, and a start that applies the new entry 0 is taken ``F`` edges later, at ``o + F + 6``. After a ``cap_last`` that leaves such changes unused, the turn comes at ``l + 1`` and the next beat is taken at ``l + F + 6``.

A commit processed at ``c`` while a start is refused makes that start switch banks, during a skip too. The fetch turns at ``c + 1`` whatever the sequencer holds, so a start that applies the new entry 0 is taken at exactly ``c + F + 6``. A start that can be judged at edge ``x`` is taken at ``x`` even if a commit is processed at ``x``, and it is judged on the old bank, so the commit waits for the next ``cap_first``.

Outside a skip, a commit can lengthen only a refusal that began without a waiting commit. A start that finds a commit waiting is taken by ``o + F + 6``, and the north port holds back any further commit until the switch. Without a waiting commit, a start is refused only while the mask of the next entry fills after a beat that applied an entry, so it can be judged by ``o + F``. A commit that lengthens the refusal is therefore processed at ``o + F - 1`` at the latest, and the refusal lasts at most ``2F + 5`` edges (11 at 384 chains, 15 at 640). A restart offered at the edge after a pattern start, when the next entry has ``first`` set, is refused for exactly ``F`` edges (see the example at the end of this section), and with a commit processed at ``o + F - 1`` for ``2F + 5``. A start that waits for a commit after an underrun, or for the first commit after a reset, is taken by ``c + F + 6``.

A mismatch skips the entries of its pattern. The first two of them are already in the slots when the mismatching start is taken, and they are skipped at ``m + 1`` and ``m + 2``. Every later entry still passes the seed stage, so it is skipped three cycles after the one before, the ``n``-th at ``m + 3n - 4``. A skip that reaches the end of the bank lets the start be judged two edges after its last entry goes, at ``m + 3n - 2`` for ``n`` of 2 or more. An entry with ``first`` set behind the skip starts its fill at ``m + 3n - 2``, so the start is taken at ``m + 3n + F - 2``. At 384 chains the longest skip starts with a mismatch at entry 0 and reaches the end of the bank (``n = 256``) or entry 255 (``n = 255``), and either way the start is taken at ``m + 766``. It is offered at ``m + 1`` at the earliest, so without a commit it is refused for at most 765 edges. At other chain counts a full bank gives ``m + 766`` at its end and ``m + 763 + F`` on entry 255, which at 640 chains is ``m + 768`` and 767 edges refused.

Each bound assumes that nothing else holds ``cap_ready`` low. If another rule holds it low at the bound (a counter dump, an event record waiting, the log deadline or room, a full map ring, a reset or the log flush), the start is taken at the first edge at which none does. The sequencer goes on preparing meanwhile.

A skip always meets one such rule, the mismatch's own event record. The record is written once the mismatching beat has left the pipeline, behind that beat's failure record if it fails, and ``cap_ready`` stays low until then. With the log idle no beat is taken before ``m + 10`` after a passing mismatching beat, or ``m + 11`` after a failing one. The start after a skip is taken at the later of that edge and its bound in the table, so after a passing mismatch that skips up to four entries to the end of the bank, or up to two to a first entry, it is taken at ``m + 10``.

A commit processed during a skip counts from ``c``, as the first row of the table says. It lengthens the refusal most when it is processed on the last refused edge of a full-bank skip, ``m + 765`` at 384 chains, where the start is taken at ``m + 774`` after 773 edges refused. At 640 chains that commit comes at ``m + 767`` and the refusal lasts 777 edges.

Every refused cycle costs a beat of throughput. For example, at 384 chains a pattern starts at edge 107 and applies its first entry, and the next entry has ``first`` set. That entry's mask starts to fill at edge 108. A restart offered from edge 108 on is refused at 108, 109 and 110 and taken at 111, and if it fails, its record is written at edges 116 and 117. A restart offered at 111 or later is taken at once.

Banks and commits
~~~~~~~~~~~~~~~~~

After a reset bank 0 is idle and bank 1 is active with no entries. Schedule writes always go to the idle bank. A commit makes the idle bank the next active bank with the entry count that the commit carries, and the banks swap roles at the switch.

A commit does not disturb the pattern that is running. It waits, and the switch happens at the first beat with ``cap_first`` taken after the edge at which the commit was processed (see the command timing below). That beat applies entry 0 of the new bank under the rule above, and it may be refused until that entry's mask is ready, as described in "Refused pattern starts". The old bank's remaining entries of the running pattern are still applied up to its ``cap_last``. While a commit waits, a restart ends the running pattern early. Once the restart has been on the port at an edge, refused or taken, the old bank's entries that the pattern had left are dropped without an event. The entries that a pattern leaves at its ``cap_last`` are dropped without an event if a commit is processed before the first beat after that ``cap_last`` is taken. Otherwise beats outside the pattern apply them by the rules above until the next ``cap_first``. The old bank's entries for later patterns are never used.

While a commit is waiting, the north port holds back any schedule write or further commit until the switch, so the bank that is being read is never written and the bank just committed is never overwritten. Other commands go on.

The fetch turns to the new bank once the old bank's entry after the running pattern's last change has been read, or at once if the old bank has no entry left. The new bank's entry 0 then follows the running pattern's remaining changes through the sequencer. A commit therefore costs no beat when it is processed at least ``F + 6`` edges before the next ``cap_first`` is offered and that ``cap_first`` comes at least ``F + 1`` shifts after the running pattern's last change. The second condition is the one that any pattern start needs. A commit processed later, between the ``cap_last`` of one pattern and the next ``cap_first``, makes the next start a bank switch. If no beat has been taken since the ``cap_last``, the registered ``cap_ready`` is low for every beat from ``c + 1`` and the start is taken at ``c + F + 6`` at the latest (``c + 9`` at 384 chains). After beats outside a pattern only the start is refused, with the same bound.

Command words, north port
-------------------------

The pattern memory controller sends 64-bit words. A header word carries an opcode in bits 63:60 and is followed by the number of data words that its opcode gives. Reserved header bits are ignored and should be 0.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - header fields
     - data words
   * - 0x1
     - seed write
     - 57:48 ``count - 1`` (1 to 1024 seeds), 9:0 first index
     - ``count`` seeds, written to consecutive indices
   * - 0x2
     - schedule write
     - 55:48 ``count - 1`` (1 to 256 entries), 7:0 first address
     - ``count`` entries in bits 31:0 (63:32 ignored), to the idle bank
   * - 0x3
     - commit
     - 8:0 entry count (1 to 256)
     - none
   * - 0x4
     - configuration write
     - 7:0 register address
     - one data word
   * - 0x5
     - counter dump
     - none
     - none

The only configuration register is ``TAPS`` at address 0 (64 bits, reset value ``0x0000_0000_0000_001B``). A new tap value is used from the next mask expansion that starts after the write is processed. The data word waits while an expansion starts or runs (see "Command timing"), and masks already prepared keep the taps they were expanded with, so every mask is its seed's expansion with one tap value, the old or the new. Which masks those are depends on internal timing, so the order is free, and the taps should be changed only before a commit while no beats flow.

Malformed commands
~~~~~~~~~~~~~~~~~~

A malformed command does nothing except give one event record.

.. list-table::
   :header-rows: 1

   * - case
     - event code
     - words consumed
   * - opcode 0x0 or 0x6 to 0xF
     - 0x01
     - the header alone
   * - seed write with first index + count > 1024
     - 0x02
     - the header and its data words
   * - schedule write with first address + count > 256
     - 0x03
     - the header and its data words
   * - commit with entry count 0 or more than 256
     - 0x04
     - the header
   * - configuration write to an address other than 0
     - 0x05
     - the header and its data word

Command timing
~~~~~~~~~~~~~~

A word taken at edge ``t`` is normally processed at edge ``t + 1``. Beats taken at edges up to and including the processing edge ``p`` are treated as before the command, and beats taken from ``p + 1`` on as after it. This sets:

* which ``cap_first`` beat a commit switches at (the first one taken at ``p + 1`` or later),
* which beats a counter dump counts, and where the counter record falls in the log,
* where an event record of a malformed command falls in the log.

A word is processed later than ``t + 1`` only in these cases:

* A seed data word whose seed memory is being read for a mask at that edge waits a cycle, because mask reads take priority. The words behind it wait too. The order of beats against a command taken within four edges after a seed data word is therefore free. A command whose position matters should follow a seed write after at least four idle edges.
* A schedule write or commit (malformed ones included) that is taken while a commit is waiting, up to and including the edge ``s`` at which the switching ``cap_first`` beat is taken, is processed at ``s + 2``, or at ``t + 1`` if that is later. Each word behind it is processed one edge after the word ahead of it at the earliest.
* A counter dump waits while another dump or an event record is being written, and while either domain is in reset or the log is being flushed. ``cap_ready`` is low from the dump's processing edge until its record is written, so no beat is taken while it waits, and the beats it counts are those taken up to that edge (``t + 1``, or later when words ahead of it wait). The words behind a dump wait until its record is written, so the records of commands keep their order. They are processed from the edge after the one that writes its last word, and their order against the beats taken after the dump is free, so a command whose position matters should be sent after the first beat taken after the dump.
* A ``TAPS`` data word is not processed at an edge at which a mask expansion starts or steps. An expansion takes ``F`` edges (3 at 384 chains), so the word waits at most that long after each one that has started. The words behind it wait too.
* While an event record of a malformed command waits to be written, ``pm_ready`` is low.

The north port takes a word at any edge where ``pm_ready`` is high. ``pm_ready`` is low during a core reset and for the cycles the commands above wait. A seed written while a schedule entry that names it may be expanded gives the mask either the old or the new seed; the order is free, so seeds in use should not be rewritten.

Failure log, east port
----------------------

The log carries records of 32-bit words on ``log_clk``. Bit 31 is 1 on the first word of every record and 0 on every other word, so a receiver can always find record boundaries. Records are never torn: once the first word of a record is sent, its other words follow in order, with nothing between them.

.. list-table::
   :header-rows: 1

   * - record
     - words
     - first word
   * - failure
     - 2
     - ``1``, type ``00`` (30:29), pattern (28:17), shift number bits 12:0 (16:4), candidate count (3:0)
   * - counter
     - 33
     - ``1``, type ``01`` (30:29), pattern (28:17), 0 (16:2), sequence number (1:0)
   * - event
     - 1
     - ``1``, type ``10`` (30:29), pattern (28:17), 0 (16:8), event code (7:0)

The pattern field is the pattern number at the time the record was made, and for an event of a mismatch or an underrun it is the pattern number of the beat that found it.

Failure record
~~~~~~~~~~~~~~

Every failing beat that is taken gives a failure record, whether or not it has candidates. The candidate count is the number of candidate chains, saturating at 15. The second word is

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 0
   * - 30
     - overflow: more than three candidates
   * - 29:20
     - lowest candidate chain index
   * - 19:10
     - second lowest
   * - 9:0
     - third lowest

A field with no candidate holds 1023, which is never a chain index.

Counter record and fail counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps a 12-bit fail counter for each compactor output. Counter ``k`` goes up by one for every beat taken with ``fail[k]`` set, and stops at 4095. A core reset clears the counters.

A counter dump closes the west port, waits until every beat taken before it has been logged, and writes the counter record as one contiguous record: the first word, then data words 0 to 31. The dump ends at the edge that writes the record's last word to the log memory. The counters are cleared at that edge, and the west port then reopens. The counter record follows the records of every beat taken up to the dump's processing edge, and precedes the records of every beat taken later.

.. list-table::
   :header-rows: 1

   * - bits of data word ``n``
     - field
   * - 31:29
     - 0
   * - 28:24
     - ``n``, the data word's index (0 to 31)
   * - 23:12
     - counter ``2n+1``
   * - 11:0
     - counter ``2n``

The sequence number in bits 1:0 of the first word lets a reader see that a counter record is missing from the log. It is 0 in the first counter record after a core reset, and goes up by one, modulo 4, at the edge that ends each dump. A log reset that the core side sees before that edge makes the dump start again from its first word with the same number. A log reset does not clear the number, and one seen at that edge or later leaves the dump done, so a counter record that it discards from the log memory leaves a gap: the next counter record's number is two above that of the last one received, modulo 4.

For example, the third counter record after a core reset, dumped during pattern 5 with counter 0 at 3, counter 1 at 0, counter 12 at 31 and counter 13 saturated, has these words among its 33:

.. list-table::
   :header-rows: 1

   * - word
     - value
     - fields
   * - first word
     - ``0xA00A_0002``
     - type ``01``, pattern 5, sequence number 2
   * - data word 0
     - ``0x0000_0003``
     - index 0, counter 1 = 0, counter 0 = 3
   * - data word 6
     - ``0x06FF_F01F``
     - index 6, counter 13 = 4095, counter 12 = 31

The index and the sequence number came with ECO 1 (release 1.4). Layouts of release 1.3 write the older format, in which bits 16:0 of the first word and bits 31:24 of every data word are 0. Layouts of release 1.4 and later write the format above. Nothing else in any record differs between the two.

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - event
     - position in the log
   * - 0x01 to 0x05
     - malformed command (see above)
     - after the records of beats taken up to the command's processing edge ``p``
   * - 0x10
     - underrun
     - after the records of beats taken up to edge ``b``, for a ``cap_first`` beat taken at ``b``, and before the record of any command processed at ``b`` or later
   * - 0x11
     - mismatch
     - as for an underrun

While an event record waits to be written, the west port is closed. It is also closed at edge ``b + 1`` after an underrun or a mismatch at ``b``, so no beat is taken between the start and its event. A malformed command's event takes the processing edge of its header word. For example, a failing ``cap_first`` beat that mismatches at edge ``b``, with a malformed header and then a dump processed from edge ``b`` on, gives its failure record, the mismatch event, the malformed command's event and the counter record, in that order.

Latency and the stop-on-fail limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failing beat taken at edge ``t`` with the log idle has its first word written to the log memory at edge ``t + 5`` and its second at ``t + 6``. The edge at which a beat is taken is the edge that loads the block's input register. The second word of every failure record is written to the log memory at edge ``t + 8`` or earlier, that is at or before the eighth rising edge of ``clk`` after the take. The log memory's write port takes one word a cycle, so ``cap_ready`` is only high when a beat taken at the coming edge would still meet the limit if it fails and the beat taken at the edge before, if any, failed too. Failing beats at least two beats apart flow at one beat a cycle. With every beat failing, one beat in two is taken.

The limit holds for every beat, pattern starts included, because a start is only taken once it can be judged (see "Refused pattern starts"). A stop-on-fail counter should count ``clk`` cycles from the take. A count of beats taken is never short either, but it only advances while beats are taken.

Throughput
~~~~~~~~~~

Over a long run the east port sends one word per ``log_clk`` cycle while ``log_ready`` is high, so the log drains 100 million words a second, two per failing beat. That sustains about one failing beat in 2.8. Denser failures fill the log memory (256 words), and ``cap_ready`` then falls until there is room. ``cap_ready`` only rises when there is room for every word that beats in flight, queued records and the two next beats could need. With ``log_ready`` held low and only failure records waiting, the block therefore keeps taking failing beats until fewer than four words of the log memory are free, so at least 126 failure records wait before ``cap_ready`` stays low.

With failing beats at least two beats apart and at most one in three, mask changes at least eight shifts apart (a pattern's first entry counting as a change), patterns of at least 16 shifts, commits processed as "Banks and commits" describes, no restarts, and ``log_ready`` and ``omap_ready`` high, the block takes one beat every cycle, which is 8,960 Mb/s of compared response at 140 MHz.

Observability map, south port
-----------------------------

For every pattern that ends with a ``cap_last`` beat, the block sends a map of ``CHAINS/64`` words. Word ``w`` bit ``j`` is 1 when chain ``64*w + j`` was observed in at least one beat of the pattern, from its ``cap_first`` beat to its ``cap_last`` beat. ``omap_last`` is high on the last word of each map. Maps come in pattern order. Beats before the first ``cap_first`` after a reset, and a pattern that starts again with ``cap_first`` before its ``cap_last``, give no map.

The maps wait in a ring in the observability memories, which holds ``512 / (CHAINS/64)`` maps, rounded down (64 at 512 chains). When the ring and the maps in flight could fill it, ``cap_ready`` falls until a map has been sent. With ``omap_ready`` held low, the full ring and one more map in the output register wait before ``cap_ready`` stays low, 86 maps at 384 chains and 52 at 640. ``omap_ready`` drives the output register directly, so a map word can move every cycle, but a map's words may have idle cycles between them, and so may two maps, while ``omap_ready`` is high.

Resets
------

Both resets are asserted asynchronously and released through a reset synchronizer in their own clock. Each must be held low for at least 30 ns (three ``log_clk`` cycles), with both clocks running. ``cap_ready`` falls as soon as the core reset is asserted, between clock edges, so no beat is taken at the next edge. The core side sees the log reset through two flops in ``clk``. On a log reset alone ``cap_ready`` therefore keeps its value until the second rising edge of ``clk`` that samples ``log_rst_n`` low, which is the second or third edge after the fall, and falls just after it. A beat on offer is taken or not at that edge like at any other.

A clock may be stopped while a reset is asserted. Most registers that a reset clears take their reset value at the assertion without any clock edge (data registers that are read only behind a valid bit have no reset and keep their contents). Two groups take it at a ``clk`` edge instead, the second or third after the fall. The first is every register that the log reset clears on the core side. The second is every core unit that drives a memory's pins, or data that the log memory takes, which sees the core reset through two flops in ``clk`` so that those pins change only at edges: the command unit and the sequencer (seed and schedule memories), and the record builder, the S4 register, the input register's pattern number and the core side of the log FIFO (log memory). Of these, only the record builder's unit clock enable and the log FIFO's pointer request to the log side clear at once on the core reset, so no record is handed to the log side after the core reset is asserted. The pointer that the request carries has no reset. With ``clk`` stopped these are cleared only once it runs. The ports show the reset state at once: ``cap_ready``, ``pm_ready`` and ``omap_valid`` are low on the core reset and ``log_valid`` on the log reset, while a port of the other domain keeps offering the same word. With ``clk`` stopped a log reset alone does not lower ``cap_ready``, and ``cap_ready`` is low at the latest four ``clk`` edges after the clocks restart with the log reset still asserted. The release needs the clocks. Both clocks must run for the last 30 ns before a reset is released, because the other domain learns of the reset only through its synchronizer and the flush handshake, the units above are cleared only at ``clk`` edges, and the released domain leaves reset through two edges of its own clock. A reset that is released while a clock is stopped, or sooner than 30 ns after the clocks start again, is outside these rules and has not been tested.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the pipeline, the records in flight, the maps waiting in the observability ring, the fail counters and the counter record's sequence number, the pattern and shift numbers, the masks and the schedule state, and makes ``TAPS`` take its reset value. The seed and schedule memories keep their contents, but no bank is active after the reset, so a commit is needed. A word taken on the north port before the reset may still be processed, and written to its own row, in the edges before the command unit's reset takes effect. No other row changes. In the same way, records of beats taken before the reset may still be written to the log memory in the edges before the record builder's reset takes effect, behind every record already handed to the log side; they are never handed over and go with the rest of the log memory. ``cap_ready``, ``pm_ready`` and ``omap_valid`` are low during the reset. A map part way out on the south port is cut off, and the first map word after the reset is word 0 of a new map.

The log side sees the core reset through its own synchronizer. If it is part way through a record on the east port, or has a first word on offer, it first sends the rest of that record, then discards everything else in the log memory. It reads that record up to the end of the last record handed over, whatever the core reset clears on the core side. A word on offer is never withdrawn. ``log_valid`` stays low from then until the core is out of reset and the flush has been acknowledged. After the core leaves reset, ``cap_ready`` stays low until the log side has acknowledged the flush, however long ``log_ready`` is held low.

A core reset ends any refusal, and the sender need not keep a refused start on offer through it. A start that is still offered after the reset is a first beat like any other. It is pattern 0 with shift 0 and is judged on entry 0 of the first commit.

Log reset alone
~~~~~~~~~~~~~~~

``log_rst_n`` clears the east port and discards every record in the log memory. ``log_valid`` is low during the reset. The core side sees the log reset at the edge at which ``cap_ready`` falls (see "Resets" above). It then drops the records of every beat that has not been written to the log memory yet, so every record of a beat taken up to and including that edge is lost, either dropped in flight or flushed from the log memory, and it keeps ``cap_ready`` low until both sides are out of reset and the flush is done. The fail counters and the maps still count those beats. A counter dump or event record waits until the flush is done. A counter dump that the core side has not ended by that edge starts again from its first word, with the same sequence number, so the counters are only cleared after a complete counter record has been written. The sequence number is kept through a log reset.

A start that is refused when the log reset comes must stay on offer. The sequencer goes on preparing it, so it is taken at the first edge after the flush at which it can be judged. Because it was not taken before the reset, its records are written normally.

Both resets
~~~~~~~~~~~

Both domains clear. ``cap_ready`` rises only after both are out of reset, the flush handshake is done, and a commit has been processed.

After a reset
~~~~~~~~~~~~~

The first transfer on every port after a reset follows the normal rules: the first word taken on the north port is a header, the first log word is the first word of a record, and the first map word is word 0 of a map.

Scan
----

In scan shift (``scan_en`` and ``test_mode`` at 1) both clocks run at 50 MHz in phase, and the sixteen chains shift from ``scan_in`` to ``scan_out``. ``scan_out`` is 0 in the RTL, before the chains are stitched. Shift leaves every register in an arbitrary state, so functional operation after scan test starts with both resets.

150 MHz grade
-------------

The block is also delivered as a 150 MHz grade (since release 1.5). Its ports, words, records and rules are those of the 140 MHz layouts, the tagged counter record included, and only the clock period and the port budgets differ.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 6.66 ns (150 MHz)
     - 20 ns (50 MHz)
   * - ``log_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 20 ns, in phase with ``clk``

Every figure above that is counted in ``clk`` edges holds unchanged, because the logic is the same. The second word of every failure record is written within 8 edges of its beat's take, which is 53.3 ns at 6.66 ns against 57.1 ns at 7.14 ns, so a stop-on-fail counter that counts ``clk`` edges needs no change. The refusal bounds of "Refused pattern starts", the admission rule and the command timing are the same numbers of edges. The resets keep their 30 ns minimum, which is three ``log_clk`` periods.

The budgets count from the mean clock arrival at the block's registers, as above, in both directions on each interface:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget (func)
   * - capture front end (``cap_*``)
     - ``clk``
     - 2.70 ns
   * - pattern memory controller (``pm_*``)
     - ``clk``
     - 3.36 ns
   * - observability map (``omap_*``)
     - ``clk``
     - 2.98 ns
   * - failure log (``log_*``)
     - ``log_clk``
     - 4.5 ns
   * - scan and test ports
     - ``clk``
     - 40% of the period (2.664 ns in func, 8 ns in shift)

The path from ``cap_valid`` and ``cap_first`` to ``cap_ready`` then has these segments:

.. list-table::
   :header-rows: 1

   * - segment
     - max (setup, slow corner)
     - min (hold, fast corner)
   * - sender, from its clock edge to ``cap_valid`` and ``cap_first`` at the block
     - 2.70 ns
     - 0 ns
   * - inside the block, to ``cap_ready``
     - 6.66 - 2 × 2.70 - 0.21 = 1.05 ns
     - the hold uncertainty (0.05 ns) plus the clock arrival spread
   * - from ``cap_ready`` to the sender's register, setup included
     - 2.70 ns
     - 0 ns

Under the conditions of "Throughput" the grade takes one beat every cycle, 64 bits / 6.66 ns = 9,610 Mb/s of compared response, and at least 9,600 Mb/s is required. The log still drains 100 million words a second, which at 150 MHz keeps up with one failing beat in 3.0 rather than 2.8. At exactly one failing beat in three the log memory therefore fills very slowly, by about 2.4 words in 3,580 beats, and only after about 380,000 beats (2.5 ms) does ``cap_ready`` start to fall for room, which holds the rate to 150 million beats a second. With a share f of the beats failing, the long-run rate is at most 50 / f million beats a second.
