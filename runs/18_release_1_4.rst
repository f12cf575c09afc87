Release 1.4: ECO 1, the counter record tags, and run 23
=======================================================

Release 1.4 is the first change after the base layers were released: ECO 1 tags the log's counter record
(each data word carries its index, the first word a sequence number) in metal and vias alone, on release
1.3's routed layouts of both steppings, with cells of the spare pool. ``rtl/``, ``model/``, ``tb/`` and the
scripts that build the base stay release 1.3's. Run 23 was one ``make signoff SIGNOFF_ARGS=--record`` of
commit d3f3957 in a fresh clone, for all four configurations, followed by the sign-off command's release runs
of both ECO configurations on the same build.

Deriving the patch
------------------

``make eco-sources`` applies ``eco/rtl.patch`` to a copy of ``rtl/``, and ``make eco-synth`` synthesizes it
with the project's synthesis. The RTL change reaches two new registers and ``special_data`` bits 28:24 and
1:0, and in both syntheses those bits of ``write_data`` reach the log memory's ``A_DIN`` pins through the
write mux alone. The changed compare points are therefore the registers ``u_record.counter_sequence[1:0]``
and the pins ``A_DIN[28:24]`` and ``A_DIN[1:0]``, and the other 25 data pins are unchanged. The patch table was
written by hand from the cones of release 1.3's netlist at those pins and at the word counter's decode.

The sign-off command's ``frozen``, ``equiv`` and ``rtl`` checks were first tried on the whole patch, built on
copies of run 22's routed databases, before any layout sign-off. No smaller first patch was built, since the
whole one took 30 s to route:

.. list-table::
   :header-rows: 1

   * - check
     - against
     - result
   * - ``rtl``
     - the patched RTL
     - 7 of 7 items, the new registers paired with the spare flops by their output nets' names and the seven
       macro pins compared; 24 ``s3_count`` points on random runs, as in release 1.3
   * - ``equiv``
     - a fresh synthesis of the patched RTL
     - 5 of 6067 registers' next states undecided (``s3_count`` of slices 2 and 5), so the check fails
   * - ``equiv``
     - release 1.3's synthesis with the changed cones copied in (``make eco-reference``)
     - 6 of 6 items in 32 s
   * - ``frozen``
     - run 22's final DEF of A
     - 5 of 5 items: cells added, removed, resized and moved 0, nets rerouted 71

``files.synth`` of both ECO configurations follows from this: A's is the copied-in reference, B's is A's ECO
netlist, as B's reference was A's routed netlist in release 1.3.

Versions of the patch
---------------------

The first table failed the equivalence checker at ``A_DIN[28]``, the only point that differed. Index bit 4
used the output of ``_30200_``, which synthesis wrote as ``!w4``, but release 1.3's repair put an inverter pair
on ``w4`` and that net carries ``w4`` in both layouts. Every net that the table names was then checked for its
function over the word counter in both steppings' netlists. ``spare_band20_inv_0``'s output in A and
``spare_band16_inv_0``'s in B lie under held wiring that the router cannot reach (DRT-0073), so the table uses
an ``a21oi`` and a ``nor2`` of the same groups as inverters.

That version routed clean, but B's setup at ``A_DIN[25]`` fell from +1.60 ns to -0.371 ns at the slow corner
on the router's extraction. The header select ``_02834_`` drove two muxes 200 to 290 um away, which slowed its
``nand3`` to 1.01 ns on the queue count's path, and bit 25's old value crossed two gates and a 400 um wire. In
the released table each select feeds one spare buffer, the gated index bits are formed in band16 and the last
gate of bits 25 to 28 stands in band23, about 100 um from the pins:

.. list-table::
   :header-rows: 1

   * - pin, slow corner
     - A, base
     - A, ECO
     - B, base
     - B, first version
     - B, ECO
   * - ``A_DIN[24]``
     - 2.604 ns
     - 1.637 ns
     - 1.684 ns
     - 0.533 ns
     - 1.013 ns
   * - ``A_DIN[25]``
     - 2.682 ns
     - 1.963 ns
     - 1.595 ns
     - -0.371 ns
     - 1.078 ns
   * - ``A_DIN[26]``
     - 2.672 ns
     - 1.502 ns
     - 1.688 ns
     - 0.481 ns
     - 0.686 ns
   * - ``A_DIN[27]``
     - 2.421 ns
     - 1.337 ns
     - 1.767 ns
     - 0.711 ns
     - 0.920 ns
   * - ``A_DIN[28]``
     - 2.434 ns
     - 1.651 ns
     - 1.734 ns
     - 0.741 ns
     - 1.145 ns

(The worse of rise and fall, from the layout tool's extraction of each layout.)

The patch
---------

33 spare cells in seven groups, 71 nets touched: 33 new nets, 22 existing nets that gained or lost pins
(selects, decode nets, the old data values, the clock and reset nets) and 16 tie nets that lost loads. The
same instances do the same work in both steppings. The distance is from the spare to the nearest other cell
on the existing net that it joins, in each stepping's base layout.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - pins and nets (distance to the nearest other cell on an existing net, A / B)
   * - ``spare_band16_nor2_0``
     - word index bit 0, not w0
     - ``A: the net on _31088_/B`` (97 / 243 um); ``Y: eco_index_0``
   * - ``spare_band20_mux2_0``
     - word index bit 1, w1 xnor w0
     - ``A0: the net on _30197_/Y`` (265 / 186 um); ``S: the net on _31089_/Y`` (254 / 186 um); ``X: eco_index_1``
   * - ``spare_band20_xnor2_0``
     - word index bit 2, inverted
     - ``A: the net on _30195_/Y`` (236 / 148 um); ``B: the net on _31088_/X`` (255 / 170 um); ``Y: eco_index_2_n``
   * - ``spare_band20_aoi21_0``
     - word index bit 2
     - ``B1: eco_index_2_n``; ``Y: eco_index_2``
   * - ``spare_band20_nor2_0``
     - words 0 to 2 zero
     - ``A: the net on _31088_/X`` (254 / 170 um); ``B: eco_index_2_n``; ``Y: eco_low_zero_2``
   * - ``spare_band20_nand2_0``
     - word index bit 3, nand half
     - ``A: the net on _31119_/Y`` (244 / 167 um); ``B: eco_low_zero_2``; ``Y: eco_index_3_nand``
   * - ``spare_band20_oai21_0``
     - word index bit 3
     - ``A1: the net on _31119_/Y`` (234 / 157 um); ``A2: eco_low_zero_2``; ``B1: eco_index_3_nand``; ``Y: eco_index_3``
   * - ``spare_band16_xnor2_0``
     - word index bit 4, w4 xnor words 0 to 3
     - ``A: the net on _30200_/Y`` (169 / 268 um); ``B: the net on _31094_/X`` (159 / 226 um); ``Y: eco_index_4``
   * - ``spare_band16_buf_0``
     - data word select copy
     - ``A: the net on _31493_/Y`` (123 / 168 um); ``X: eco_data_word``
   * - ``spare_band20_buf_0``
     - counter header select copy, inverted
     - ``A: the net on _31382_/Y`` (207 / 132 um); ``X: eco_header_n``
   * - ``spare_band16_nand2_0``
     - data word bit 25, inverted
     - ``A: eco_data_word``; ``B: eco_index_1``; ``Y: eco_tag_25_n``
   * - ``spare_band16_oai21_0``
     - data word bit 26, inverted
     - ``A1: eco_data_word``; ``B1: eco_index_2``; ``Y: eco_tag_26_n``
   * - ``spare_band16_aoi21_0``
     - data word bit 27, inverted
     - ``A1: eco_data_word``; ``A2: eco_index_3``; ``Y: eco_tag_27_n``
   * - ``spare_band16_mux2_0``
     - log data bit 24
     - ``A0: the net on u_log_fifo.u_memory.u_macro/A_DIN[24]`` (309 / 253 um); ``A1: eco_index_0``; ``S: eco_data_word``; ``X: eco_log_data_24``
   * - ``spare_band23_inv_0``
     - log data bit 25, old value inverted
     - ``A: the net on u_log_fifo.u_memory.u_macro/A_DIN[25]`` (157 / 127 um); ``Y: eco_log_data_25_old_n``
   * - ``spare_band23_nand2_0``
     - log data bit 25
     - ``A: eco_log_data_25_old_n``; ``B: eco_tag_25_n``; ``Y: eco_log_data_25``
   * - ``spare_band23_xnor2_0``
     - log data bit 26, old value inverted
     - ``A: the net on u_log_fifo.u_memory.u_macro/A_DIN[26]`` (136 / 214 um); ``Y: eco_log_data_26_old_n``
   * - ``spare_band23_oai21_0``
     - log data bit 26
     - ``A2: eco_log_data_26_old_n``; ``B1: eco_tag_26_n``; ``Y: eco_log_data_26``
   * - ``spare_band23_nor2_0``
     - log data bit 27, old value inverted
     - ``A: the net on u_log_fifo.u_memory.u_macro/A_DIN[27]`` (89 / 99 um); ``Y: eco_log_data_27_old_n``
   * - ``spare_band23_aoi21_0``
     - log data bit 27
     - ``A1: eco_log_data_27_old_n``; ``A2: eco_tag_27_n``; ``Y: eco_log_data_27``
   * - ``spare_band23_mux2_0``
     - log data bit 28
     - ``A0: the net on u_log_fifo.u_memory.u_macro/A_DIN[28]`` (73 / 66 um); ``A1: eco_index_4``; ``S: eco_data_word``; ``X: eco_log_data_28``
   * - ``spare_band11_xnor2_0``
     - sequence bit 0 next
     - ``A: u_record.counter_sequence[0]``; ``B: the net on _33921_/A`` (166 / 212 um); ``Y: eco_sequence_next_0``
   * - ``spare_band11_nand2_0``
     - sequence carry, inverted
     - ``A: u_record.counter_sequence[0]``; ``B: the net on _33921_/Y`` (34 / 208 um); ``Y: eco_sequence_carry_n``
   * - ``spare_band11_aoi21_0``
     - sequence bit 1 next, nand half
     - ``A1: eco_sequence_1``; ``A2: eco_sequence_carry_n``; ``Y: eco_sequence_next_1_nand``
   * - ``spare_band11_oai21_0``
     - sequence bit 1 next
     - ``A1: eco_sequence_1``; ``A2: eco_sequence_carry_n``; ``B1: eco_sequence_next_1_nand``; ``Y: eco_sequence_next_1``
   * - ``spare_band11_leaf_0``
     - sequence bit 0 clock
     - ``A: the net on clkbuf_0__01352_/X`` (70 / 27 um); ``X: eco_sequence_clock_0``
   * - ``spare_band11_flop_0``
     - sequence bit 0 register
     - ``CLK: eco_sequence_clock_0``; ``D: eco_sequence_next_0``; ``RESET_B: the net on u_record.g_counter_group[0].g_counter[6].value[1]$_DFFE_PN0P_/RESET_B`` (67 / 47 um); ``Q: u_record.counter_sequence[0]``
   * - ``spare_band11_drive_0``
     - sequence bit 0 drive
     - ``A: u_record.counter_sequence[0]``; ``X: eco_sequence_0``
   * - ``spare_band4_leaf_0``
     - sequence bit 1 clock
     - ``A: the net on clkbuf_0__01352_/X`` (201 / 263 um); ``X: eco_sequence_clock_1``
   * - ``spare_band4_flop_0``
     - sequence bit 1 register
     - ``CLK: eco_sequence_clock_1``; ``D: eco_sequence_next_1``; ``RESET_B: the net on u_record.g_counter_group[0].g_counter[3].value[10]$_DFFE_PN0P_/RESET_B`` (143 / 178 um); ``Q: u_record.counter_sequence[1]``
   * - ``spare_band4_drive_0``
     - sequence bit 1 drive
     - ``A: u_record.counter_sequence[1]``; ``X: eco_sequence_1``
   * - ``spare_band22_mux2_0``
     - log data bit 0
     - ``A0: eco_sequence_0``; ``A1: the net on u_log_fifo.u_memory.u_macro/A_DIN[0]`` (50 / 42 um); ``S: eco_header_n``; ``X: eco_log_data_0``
   * - ``spare_band21_mux2_0``
     - log data bit 1
     - ``A0: eco_sequence_1``; ``A1: the net on u_log_fifo.u_memory.u_macro/A_DIN[1]`` (48 / 56 um); ``S: eco_header_n``; ``X: eco_log_data_1``

Besides these, the log memory's pins ``A_DIN[0]``, ``A_DIN[1]`` and ``A_DIN[28:24]`` move from their old nets to
the patch's outputs. One join is beyond the 300 um that the pool's reach promises for logic kinds: bit 24's old value, 309 um from ``spare_band16_mux2_0`` in A (253 um in B). Band16 is the group nearest that value's driver that had a free ``mux2``, since band23 beside the pins holds the other four bits.

The new registers take their clock through ``spare_band11_leaf_0`` and ``spare_band4_leaf_0`` from
``clknet_0__01352_``, the root net of fail counter group 0's gate, listed in both steppings' spare clock lists
of release 1.3 with two loads (A: 70 and 201 um from the leaf buffers, B: 27 and 263 um). Their resets come
from the reset nets of two fail counter bits that had six (A) and five (B) loads.

Run 23
------

Run 23 was one ``make signoff SIGNOFF_ARGS=--record`` of commit d3f3957 in a fresh clone, on the 15 cores of
the machine, from 03:08 to 04:08 UTC (59 minutes, the four parts from 03:15). It rebuilt both steppings' release 1.3 layouts at 8
threads, whose final DEFs matched the SHA-256 sums of ``eco/base.sha256`` (run 22's), made both ECO layouts
and their views, and then ran the four parts side by side:

.. list-table::
   :header-rows: 1

   * - part
     - cores
     - time
     - sign-off command, recorded
     - project checks
   * - ``signoff-a`` (``signoff/xru.toml``)
     - 0-3
     - 49 min
     - SIGNOFF PASS, 29 passed
     - all passed, each rejection check included
   * - ``signoff-b`` (``signoff/xru_b.toml``)
     - 4-7
     - 42 min
     - SIGNOFF PASS, 30 passed
     - all passed; B's routed netlist proved equal to A's
   * - ``signoff-eco`` (``signoff/xru_eco.toml``)
     - 8-11
     - 52 min
     - SIGNOFF PASS, 31 passed, ``faults`` 4 of 4 included
     - all passed: the probes on the patched RTL, the base check's rejection of a moved spare, the reset
       check's rejection of a sequence register without reset, and ``make eco-checks`` on both ECO layouts
   * - ``signoff-eco-b`` (``signoff/xru_b_eco.toml``)
     - 12-14
     - 46 min
     - SIGNOFF PASS, 30 passed
     - (its checks run in ``signoff-eco``)

The record lines of ``runs/signoff.csv`` for ``xru`` and ``xru_b`` came out equal to run 22's, and the lines for
``xru_eco`` and ``xru_b_eco`` are new. The release runs followed on the same build, each with its own output folder:
``signoff run signoff/xru_b_eco.toml --release`` on cores 12-14 from 04:02, once ``signoff-eco-b`` had written
its lines, gave SIGNOFF PASS with 31 passed in 1,520 s, and ``signoff run signoff/xru_eco.toml --release`` on
cores 8-11 from 04:13, after the whole run, SIGNOFF PASS with 32 passed in 1,421 s. Each compared its 28 record
lines with the recorded run's and found them equal.

The ECO stage
~~~~~~~~~~~~~

From ``build/xru_eco/metal_eco.rpt`` and ``build/xru_b_eco/metal_eco.rpt`` of run 23:

.. list-table::
   :header-rows: 1

   * - item
     - A
     - B
   * - nets rerouted (33 new, 22 changed, 16 tie nets that lost loads)
     - 71, 12,183 um of wire
     - 71, 12,199 um of wire
   * - untouched nets whose wiring differs from the base
     - 0
     - 0
   * - components, pins, special nets, TopMetal1 (39 shapes)
     - unchanged
     - unchanged
   * - router DRC, antenna, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - antenna repair
     - none needed
     - none needed
   * - final DEF, SHA-256
     - ``8fc2704f...4ffab4``
     - ``d60c0935...3e95d7``

The full sums are in the integration notes. They equal those of the trial builds that ``runs/xru_eco.png`` and
``runs/xru_b_eco.png`` were drawn from, and ``make picture-eco picture-eco-b`` on run 23's build drew both
pictures byte for byte again.

Sign-off figures
~~~~~~~~~~~~~~~~

From the sign-off command's reports of run 23 (the base columns are release 1.3's layouts, rebuilt in the
same run with run 22's sums):

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.3
     - A, ECO 1
     - B, release 1.3
     - B, ECO 1
   * - setup slack, slow corner
     - +0.361 ns
     - +0.361 ns
     - +0.362 ns
     - +0.362 ns
   * - hold slack, fast corner
     - +0.048 ns
     - +0.048 ns
     - +0.037 ns
     - +0.037 ns
   * - timed endpoints
     - 30,412
     - 30,418
     - 30,412
     - 30,418
   * - power on the workload run, typical corner
     - 36.897 mW
     - 36.915 mW
     - 37.318 mW
     - 37.338 mW
   * - static IR drop, worst rail
     - 0.256%
     - 0.256%
     - 0.330%
     - 0.330%
   * - wire length
     - 3,150,860 um
     - 3,160,790 um
     - 3,205,000 um
     - 3,215,230 um
   * - DRC, router and kit deck
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - ``frozen`` against the base: cells added, removed, resized, moved
     - (none)
     - 0, 0, 0, 0
     - 0, 0, 0, 0 against A
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted (goal at most 75)
     - (none)
     - 71
     - (not a goal)
     - 71
   * - coverage, lines and branches
     - 100.0% and 99.7%
     - 100.0% and 99.7%
     - same RTL
     - same RTL
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - same RTL
     - same RTL

The ECO configurations' coverage and mutant runs are on the patched RTL and bench. Their three survivors are
release 1.3's (``loaded`` stuck at 1 in the observation store, ``record_enable`` and ``ptr_ack`` never reset);
none is in the new logic. The ``faults`` check of ``xru_eco`` planted the four faults of the new logic in the
RTL patch and the bench caught each: the index off by one and bit 1 advanced alone in ``test=dump``, the
number advanced at the dump's request in ``test=backpressure``, and the number advanced at the header in
``test=reset``. The ``rtl`` check passed 7 of 7 items on both ECO layouts; 24 of its 20,610 compare points,
the slices' ``s3_count`` bits, rest on 20,000 random cycles, as in release 1.3. The ``equiv`` check passed 6 of
6 items against the reference of ``make eco-reference`` (A) and against A's ECO netlist (B).

Project checks on the ECO layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make eco-checks`` in run 23. The clock and trunk checks read the views' parasitics, which for an ECO
layout are extracted from a database read back from its DEF. The clock and trunk figures of the release 1.3
columns were measured by the same checks outside ``make``, on databases read back from release 1.3's final
DEFs (with run 22's and run 23's sums); release 1.3's own checks, on the flow's database, whose wires the
extraction segments differently, give 2.008 and 2.024 ns of ``clk`` insertion, 1.939 and 1.623 ns of
``log_clk`` insertion and 0.212 and 0.269 ns of trunk skew. The power and scan figures of the release 1.3
columns are those of release 1.3's own checks in run 23.

.. list-table::
   :header-rows: 1

   * - check
     - A, 1.3
     - A, ECO 1
     - B, 1.3
     - B, ECO 1
   * - ``clk`` insertion delay
     - 2.072 ns
     - 2.072 ns
     - 2.095 ns
     - 2.095 ns
   * - ``log_clk`` insertion delay
     - 1.987 ns
     - 1.987 ns
     - 1.662 ns
     - 1.677 ns
   * - skew between the trunk's regions, slow and fast (limit 0.30 ns)
     - 0.205 and 0.067 ns
     - 0.210 and 0.069 ns
     - 0.281 and 0.118 ns
     - 0.281 and 0.118 ns
   * - full load and idle standard-cell power
     - 28.67 and 1.583 mW
     - 28.67 and 1.583 mW
     - 29.17 and 1.583 mW
     - 29.17 and 1.583 mW
   * - scan shift
     - 16 chains
     - 16 chains
     - 16 chains, A's
     - 16 chains, A's
   * - reset state, sequence registers included
     - (release 1.3 has none)
     - passed
     - (none)
     - passed

B's ``log_clk`` arrives 15 ps later after the ECO although no ``log_clk`` net was touched. Coupling of new wires
to its leaf nets near the log memory is the likely cause; the path was not traced. The views of both ECO
layouts passed their read-back check, B's pins matched A's, the spare lists of both ECO layouts agree in
name, kind, master, place and use (``make check-spares-match``), and the equivalence checker proved B's ECO
netlist equal to A's, register by register.

The layer comparison of each ECO GDS with its base found 8 changed layers, Metal2 to Metal5 and Via1 to Via4,
and none outside the metal stack; the areas are in the integration notes.

Data pins of the log memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup slack at the slow corner, the worse of rise and fall, on the layout tool's extraction of each final
DEF read back (measured on run 23's build outside ``make``; the worst setup and hold of each layout read the
same way are those of release 1.3, A +0.199 and +0.072 ns, B +0.240 and +0.056 ns):

.. list-table::
   :header-rows: 1

   * - pin
     - A, 1.3
     - A, ECO 1
     - B, 1.3
     - B, ECO 1
   * - ``A_DIN[0]``
     - 1.986 ns
     - 1.393 ns
     - 2.683 ns
     - 2.132 ns
   * - ``A_DIN[1]``
     - 1.803 ns
     - 1.246 ns
     - 2.404 ns
     - 1.513 ns
   * - ``A_DIN[24]`` to ``A_DIN[28]``
     - 2.421 to 2.682 ns
     - 1.337 to 1.963 ns
     - 1.595 to 1.767 ns
     - 0.686 to 1.145 ns

Reach of the remaining pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool's reach promise of release 1.2 (each logic kind within 300 um and each clock kind within 600 um of
every logic cell) no longer holds around the groups that ECO 1 emptied. ``make eco-checks`` lists each place
beyond a bound; the worst, from run 23:

.. list-table::
   :header-rows: 1

   * - kind
     - free
     - A, worst
     - B, worst
     - places beyond the bound, around groups
   * - nand2, aoi21, oai21, xnor2
     - 32
     - 721.8 to 731.6 um
     - 740.3 to 750.1 um
     - band11, band16, band20, band23
   * - nor2
     - 33
     - 728.3 um
     - 662.9 um
     - band16, band20, band23
   * - inv
     - 35
     - 655.3 um
     - 512.1 um
     - band23
   * - buf
     - 34
     - 379.0 um
     - 378.8 um
     - band16, band20
   * - mux2
     - 31
     - 732.5 um
     - 659.6 um
     - band16, band20, band21, band22, band23
   * - delay, diode
     - 36
     - 275.9 um
     - 276.3 um
     - (none)
   * - flop, leaf buffer, drive buffer
     - 9
     - 879.2 um
     - 879.1 um
     - band11, band4
   * - clock gate
     - 11
     - 560.1 um
     - 560.0 um
     - (none)

A second metal-only change in the record builder or near the log memory's pins would take its cells from
farther groups, with longer wires, or need a new pool.
