Integration notes
=================

Debrecen-XRU is delivered as one flat hardened block, ``xru``, in IHP SG13G2, in two steppings at 140 MHz and a grade at 150 MHz. Stepping A has the full outline. Stepping B is A's routed netlist, scan chains included, on an outline with a full-height strip taken off the east edge. The grade has B's outline and pins and a layout of its own (see "150 MHz grade"). These notes give what the chip needs to place, connect, clock and time the block. The behaviour at the ports is specified in the interface document ("Debrecen-XRU interface"), and the block's construction in the specification ("Debrecen-XRU specification").

Release 1.8 mends two faults of the log FIFO's core side at a core reset (the interface document, sections "Resets" and "Core reset alone"). The held write pointer could change under a pointer request that the log side still saw, which cut a record off on the east port, and the log memory's write enable, address and data could move between ``clk`` edges. The mends add registers and move many registers to new reset nets, so all three layouts are new runs from the RTL with ECO 1's patch (``rtl/`` with ``eco/rtl.patch``), not changes in metal, as in release 1.6. As in release 1.7, stepping A's spare stage blocks a narrow column of sites at B's edge, where lone filler cells broke the kit's minimum pSD area. A chip with release 1.8 takes the views in ``hand_off/xru/``, ``hand_off/xru_b/`` or ``hand_off/xru_150/``. The layouts of releases 1.3 and 1.4 are no longer built (see "ECO 1 (release 1.4)").

The figures of stepping A and of the 150 MHz grade come from run 31, a whole ``make signoff`` of commit b5cd1c6 in a fresh clone, which signed off both. B's part of run 31 was stopped after its slack check failed, so run 31 gives no figure of B. The figures of stepping B come from run 32, which built commit 98ba3f4 in a fresh clone with ``make all`` and ``make b`` and signed off B alone with ``make signoff-b``. Run 32's layout of A has the same final DEF as run 31's. Where the text names an older run, the figure is that run's. Compared with release 1.7, stepping A's north delay tap now feeds the tree builder, as B's and the grade's already did. B's ECO stage now sizes two inverters by name, ``rebuffer18496`` to ``sg13g2_inv_4`` and ``rebuffer18495`` to ``sg13g2_inv_2``, on the path from ``g_slice[4].u_slice.s2_candidate[17]`` to ``s3_index_valid[2]``, which sign-off timed at -0.0055 ns in run 31. The grade's ECO stage now sizes no cell. Release 1.7's list of four cells on the path from ``cap_first`` to the admission register holds only for a build of commit f2816af. The outline and every pin are placed from the flow's settings and the macro rows alone, so they move only when those change.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - die (the abstract's size)
     - 2,359.12 × 1,484.20 um
     - 2,077.36 × 1,484.20 um
   * - core
     - 2,339.04 × 1,462.86 um at (10.08, 11.34) in the die
     - 2,057.28 × 1,462.86 um at (10.08, 11.34) in the die
   * - utilization as placed, before the clock tree, spare cells included
     - 42.19%
     - 48.14%
   * - utilization, routed (sign-off)
     - 43.33%
     - 49.26%

Every signal pin is a 0.2 um wide, 0.72 um deep rectangle at the die edge, on Metal3 on the west and east edges and on Metal2 on the north and south edges. Within a bus, bit 0 has the lowest coordinate. The table gives the centre of the first and last pin of each group along its edge, which is the same in both steppings. The abstract ``xru.lef`` of each stepping holds every pin shape.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order along the edge
     - centres along the edge (um)
   * - west (x = 0)
     - Metal3
     - ``cap_valid``, ``cap_ready``, ``cap_first``, ``cap_last``
     - y = 341.04, 343.14, 344.82, 346.92
   * -
     -
     - ``cap_resp[63:0]``, ``cap_exp[63:0]``, ``cap_xmask[63:0]``
     - y = 349.02 to 477.54, 479.64 to 608.16, 610.26 to 738.78
   * - north (y = 1,484.20)
     - Metal2
     - ``pm_valid``, ``pm_ready``, ``pm_data[63:0]``
     - x = 874.56, 877.44, 880.32 to 1,052.16
   * - south (y = 0)
     - Metal2
     - ``omap_valid``, ``omap_ready``, ``omap_last``, ``omap_data[63:0]``
     - x = 805.92, 807.84, 810.24, 812.64 to 956.64
   * -
     -
     - ``clk``, ``log_clk``, ``rst_n``, ``log_rst_n``, ``scan_en``, ``test_mode``
     - x = 959.04, 960.96, 963.36, 965.76, 968.16, 970.08
   * -
     -
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 972.48 to 1,007.04, 1,008.96 to 1,043.52
   * - east (x = 2,359.12 in A, 2,077.36 in B)
     - Metal3
     - ``log_valid``, ``log_ready``, ``log_data[31:0]``
     - y = 880.74, 882.42, 884.10 to 938.70

Stepping B keeps the north, south and west pins at exactly these coordinates. Its east pins keep their order and their y coordinates and move with the east edge. The project's pin check compared every signal pin of B with A's routed layout in run 32 and found them in place. The easternmost north or south pin is at x = 1,052.16 um, 51% of B's width, so these pins stay well out of the eastmost 15% of either outline.

Signals use Metal1 to Metal5 inside the block, and the abstract blocks Metal1 to TopMetal1 over the whole outline. The chip may route over the block only on TopMetal2.

Supplies and IR drop
--------------------

The supply pins are vertical TopMetal1 stripes, 6 um wide, that run from y = 10.71 or 11.12 um to y = 1,474.42 or 1,474.83 um. ``VSS`` stripes are centred at x = 40.08 + 120k um and ``VDD`` stripes at x = 100.08 + 120k um, so the two nets alternate every 60 um. Stepping A has 20 ``VSS`` and 19 ``VDD`` stripes. Stepping B has 17 of each, the last at x = 1,960.08 um (``VSS``) and 2,020.08 um (``VDD``). Below them, Metal5 straps run east-west and reach the SRAMs' supply pins. The block has one supply pair and no other supply pin.

The chip is expected to run horizontal TopMetal2 straps across the stripes at a pitch of 100 um and connect them to every stripe that they cross. Our IR-drop figure assumes exactly that: each stepping's sign-off configuration feeds each rail at every crossing of a TopMetal1 stripe with y = 100, 200, ..., 1,400 um (266 ``VDD`` and 280 ``VSS`` points in A, 238 of each in B). A different pitch or position needs the analysis to be repeated.

The specification's limit of 3% static drop per rail is this block's own share, counted from its TopMetal1 pins. The drop in the chip's grid down to those pins adds to it and has to fit in the chip's own share. Measured by sign-off with the workload's full-load activity, the block uses the following share of the 1.2 V supply:

.. list-table::
   :header-rows: 1

   * - rail
     - stepping A
     - stepping B
   * - ``VDD``
     - 0.38% (4.54 mV)
     - 0.25% (3.04 mV)
   * - ``VSS``
     - 0.22% (2.59 mV)
     - 0.20% (2.43 mV)

Power
-----

For the chip's power budget, the block's standard cells draw the following at the typical corner (1.2 V, 25 C), from the routed layout with its parasitics and the activity of the testbench's sustained workload (``make check-power``). Full load is one beat a cycle with one failing beat in three. Idle is clocks running, no valid input and configuration held, the tester head's index time, and there nearly all of it is the clock tree and the registers that must take a word at any edge. The SRAMs add about 8.23 mW at full load and 0.35 mW in idle, from their typical models, which are estimates.

.. list-table::
   :header-rows: 1

   * - window
     - stepping A
     - stepping B
   * - full load
     - 28.37 mW
     - 28.47 mW
   * - idle
     - 1.683 mW (5.9% of full load)
     - 1.633 mW (5.7% of full load)

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup and hold uncertainty
   * - ``clk``
     - 7.14 ns (140 MHz)
     - 20 ns (50 MHz)
     - 0.21 ns and 0.05 ns
   * - ``log_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 20 ns, in phase with ``clk``
     - 0.30 ns and 0.05 ns

In ``func`` the paths between the two clocks are bounded inside the block (``set_max_delay -ignore_clock_latency`` of 7.0 ns, no hold check), and the chip needs no relation between them. In ``shift`` the tester drives both clocks from one source and they are timed together. Setup is signed off at the slow corner and hold at the fast corner, with 5% on-chip variation.

The port budgets below count from the mean clock arrival at the block's registers, so the chip's tree should deliver the block's clock pins early by that amount against its own registers. Each stepping has its own clock tree, so the arrivals differ between them. Measured from the block's clock pin (A in run 31, B in run 32), at the slew that a ``sg13g2_buf_2`` gives it but without the driver's delay, and without on-chip variation (the read-back of the views):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - stepping A, earliest to latest (mean)
     - stepping B, earliest to latest (mean)
   * - ``clk``
     - slow
     - 0.408 to 1.754 ns (1.569 ns)
     - 0.403 to 1.814 ns (1.615 ns)
   * - ``clk``
     - fast
     - 0.157 to 0.722 ns (0.660 ns)
     - 0.155 to 0.747 ns (0.676 ns)
   * - ``log_clk``
     - slow
     - 1.396 to 1.863 ns (1.734 ns)
     - 0.961 to 1.443 ns (1.422 ns)
   * - ``log_clk``
     - fast
     - 0.570 to 0.743 ns (0.709 ns)
     - 0.377 to 0.584 ns (0.576 ns)

The earliest ``clk`` arrivals are at SRAM clock pins, which the trunk drives without the trees that balance the registers (see the trunk below), so the first register is reached later than the earliest figure. The Liberty views carry the same earliest and latest arrivals as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. Insertion delay at the slow corner, with the driver, max RC parasitics and the 5% derate, is 1.890 ns for ``clk`` and 2.017 ns for ``log_clk`` in stepping A, and 1.951 ns and 1.608 ns in stepping B (the project's clock check), within the specification's 2.7 ns.

The clock and trunk checks read each layout's final DEF with the SPEF of its own views. The Liberty views are written from that same extraction, so the checks' figures are the hand-off figures. The flow's final database holds the same wires, but its extraction segments them differently and gives slightly different arrivals.

The top of ``clk``'s tree is a planned trunk, the same in kind in both steppings (the specification, "Clock trunk"). It starts at ``clktrunk_root``, an ``sg13g2_buf_16`` at the ``clk`` port's foot, and ends at one branch buffer for each region of the floorplan. The north region has a delay tap below its branch buffer, and both halves of the band have a tap that drives the tree below their unit gates. In B the expander's unit gate hangs from the seed branch, and the seed region has such a tap as well. In A's layout of release 1.8 that gate hangs from the north branch instead, so A's seed branch drives its tree without a tap, and the registers behind that gate count in the north region.

.. list-table::
   :header-rows: 1

   * - branch
     - cell
     - place in A, um
     - place in B, um
     - output, slow / fast, A
     - output, slow / fast, B
   * - spine
     - ``clktrunk_spine``, ``sg13g2_buf_16``
     - 959.04, 491.40
     - same
     - 0.473 / 0.211 ns
     - 0.462 / 0.204 ns
   * - seed channel and the window above it
     - ``clktrunk_seed``, ``sg13g2_buf_16``
     - 928.80, 1,349.46
     - same
     - 0.676 / 0.313 ns
     - 0.655 / 0.304 ns
   * - north window, beside N3 and N2
     - ``clktrunk_north``, ``sg13g2_buf_4``
     - 1,033.44, 1,096.20
     - same
     - 0.753 / 0.338 ns
     - 0.667 / 0.306 ns
   * - north window, delay tap
     - ``clktap_north``, ``sg13g2_buf_4``
     - 1,037.28, 1,096.20
     - same
     - 0.968 / 0.418 ns
     - 0.828 / 0.372 ns
   * - middle band, west half
     - ``clktrunk_band_west``, ``sg13g2_buf_16``
     - 594.72, 491.40
     - 524.64, 491.40
     - 0.483 / 0.217 ns
     - 0.472 / 0.213 ns
   * - middle band, east half
     - ``clktrunk_band_east``, ``sg13g2_buf_16``
     - 1,764.48, 491.40
     - 1,553.28, 491.40
     - 0.477 / 0.228 ns
     - 0.457 / 0.215 ns
   * - SRAM rows N1 and N2
     - ``clktrunk_srams_north``, ``sg13g2_buf_8``
     - 923.04, 1,288.98
     - same
     - 0.767 / 0.339 ns
     - 0.756 / 0.333 ns
   * - SRAM row N3
     - ``clktrunk_srams_middle``, ``sg13g2_buf_8``
     - 966.24, 960.12
     - same
     - 0.758 / 0.327 ns
     - 0.751 / 0.322 ns
   * - SRAM row S1
     - ``clktrunk_srams_south``, ``sg13g2_buf_8``
     - 918.72, 128.52
     - same
     - 0.468 / 0.179 ns
     - 0.461 / 0.177 ns

The arrivals are from the port on the basis of the insertion delay above, with the driver, the extracted parasitics of the views and the 5% derate (``make check-trunk`` and ``make check-trunk-b``). On the same basis the block's registers see these ``clk`` arrivals, which the chip's tree balances against:

.. list-table::
   :header-rows: 1

   * - corner
     - stepping A, earliest, latest, mean
     - stepping B, earliest, latest, mean
     - B less A
   * - slow
     - 1.262, 1.890, 1.696 ns
     - 1.263, 1.951, 1.743 ns
     - +0.001, +0.061, +0.047 ns
   * - fast
     - 0.543, 0.780, 0.715 ns
     - 0.542, 0.806, 0.731 ns
     - -0.001, +0.026, +0.016 ns

The four regions' mean arrivals are within 0.264 ns of each other in A and 0.271 ns in B at the slow corner (0.086 and 0.092 ns at the fast corner), and at the slow corner the SRAM clock pins arrive at least 0.911 ns (A) and 0.968 ns (B) before the registers' mean.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in their own clock inside the block. The core side takes a log reset alone at a ``clk`` edge, the second or third after its fall, and the units that drive the seed, schedule and log memories take the core reset at such an edge as well, so ``cap_ready`` on a log reset and the memories' pins never change between edges. Each must be held low for at least 30 ns, with both clocks running, so that the other domain's synchronizer sees it. Either reset may be asserted alone or together with the other, and they may be released in either order. ``cap_ready`` stays low until both are released and the log flush has been acknowledged, and after a core reset also until the first commit has been processed and its first mask is ready, so the front end needs no reset sequence of its own. What each reset does at the ports is in the interface document, section "Resets".

In a two-state simulator a reset that is low from time 0 never has a falling edge, and registers behind a closed clock gate keep their start values. Our testbench therefore runs both clocks for 40 ns before it asserts the first reset, and a chip testbench should do the same.

In scan shift both resets are held high, and ``test_mode`` at 1 bypasses the reset synchronizers. Shift leaves the registers in states that functional operation never reaches, so functional operation after scan test starts with both resets.

Test ports and scan chains
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - use
     - functional operation
   * - ``scan_en``
     - scan shift enable, and the test enable of every clock gate
     - tied to 0
   * - ``test_mode``
     - bypasses the reset synchronizers
     - tied to 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs, one chain per bit
     - ``scan_in`` is ignored, ``scan_out`` follows the last flop of its chain

The 6,071 flops form 16 chains, 9 of 379 flops and 7 of 380 (chains 2, 4, 6, 9, 11, 13 and 15). The 11 spare flops are on no chain, and the two ``counter_sequence`` registers of the counter record's tags are on the chains like any other flop. Chain 0 passes from the ``log_clk`` domain into the ``clk`` domain through the block's one lockup latch. The chains are stitched by location after placement, so which flops a chain holds follows the layout. Stepping B keeps A's chains exactly, and the scan shift simulation of each stepping's routed netlist passed all 16. Shift runs at 50 MHz with both clocks in phase, ``scan_en`` and ``test_mode`` at 1 and both resets high. No chain ends on the first stage of a synchronizer.

Ports and budgets
-----------------

Each budget is the time that the outside may take, counted from the mean clock arrival at the block's registers. It holds in both directions on its interface, so a ready input has the same budget as the data that goes out with it, with a minimum delay of 0 ns. The figures assume a ``sg13g2_buf_2`` driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget outside the block (func)
   * - capture front end (``cap_*``)
     - west
     - ``clk``
     - 2.9 ns
   * - pattern memory controller (``pm_*``)
     - north
     - ``clk``
     - 3.6 ns
   * - observability map (``omap_*``)
     - south
     - ``clk``
     - 3.2 ns
   * - failure log (``log_*``)
     - east
     - ``log_clk``
     - 4.5 ns
   * - scan, test and reset ports
     - south
     - ``clk``
     - 40% of the period (2.856 ns in func, 8 ns in shift)
   * - every port in shift
     -
     - ``clk`` or ``log_clk``
     - 8 ns

The reset ports take the test ports' share so that the flops which sample them in ``clk`` are timed. Their wire to the synchronizers is also bounded inside the block, by 7.0 ns, and has no hold check.

``cap_ready`` is not a plain register output. It comes from the admission register through one gate that also takes ``cap_valid`` and ``cap_first``, so that a pattern start which the block cannot judge at the coming edge is refused in the cycle in which it is offered. Only those two inputs reach ``cap_ready``. ``cap_last`` and the beat's data do not. The Liberty views carry the path as a combinational arc from ``cap_valid`` and ``cap_first`` to ``cap_ready``, and the chip's timing must see it as one path through the block, with these figures counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - segment
     - max (slow corner)
     - min (fast corner)
   * - front end register to ``cap_valid`` and ``cap_first`` at the block
     - 2.9 ns
     - 0 ns
   * - ``cap_valid`` and ``cap_first`` to ``cap_ready`` inside the block
     - 7.14 - 2.9 - 2.9 - 0.21 = 1.13 ns
     - 0.05 ns hold uncertainty plus the clock arrival spread under on-chip variation
   * - ``cap_ready`` to the front end's register, its setup included
     - 2.9 ns
     - 0 ns

On the hold side the interface document puts the spread that on-chip variation gives the clock arrival at about 0.1 ns at the fast corner, which the hold slack below covers. Sign-off timed the path with both 2.9 ns budgets applied and found 0.485 ns of setup slack at the slow corner in stepping A and 0.488 ns in stepping B, and 0.175 ns of hold slack at the fast corner in both with the 0 ns minimum. The least setup slack of the whole block is 0.337 ns in A and 0.185 ns in B, both inside a chain slice. The least hold slack is 0.030 ns (A) and 0.076 ns (B). The front end must drive ``cap_valid``, ``cap_first`` and the beat's data from its registers and must not make them depend combinationally on ``cap_ready``, or the two sides form a combinational loop. ``cap_ready`` also falls at once when the core reset is asserted, and just after a ``clk`` edge on a log reset alone (see "Resets").

A front end must keep these rules at the ports. Each is specified in full in the interface document.

* Every port follows the valid/ready rules: a sender keeps valid and data steady until the transfer, and never makes them depend on ready. ``pm_ready`` is registered, ``cap_ready`` is registered apart from the gate above, and both may fall while the far side's valid is high.
* ``cap_first`` marks shift 0 of a pattern and ``cap_last`` its last shift, and one beat may carry both. After a ``cap_last`` the registered ``cap_ready`` stays low for every beat until the next start can be judged. A start offered before it can be judged, such as a restart or a start after beats outside a pattern, is refused through the gate above and must then stay on offer, unchanged, until it is taken. While ``cap_valid`` is low the refusal does not show, so a high ``cap_ready`` does not promise that a start offered next will be taken.
* At 384 chains a start is taken at most 9 edges after it is first offered, after the ``cap_last`` before it, or after a commit processed while it is refused, and a commit processed during a refusal outside a skip stretches it to 11 edges at most. After a mismatch, whose skipped entries are read at one every three cycles, a start can be refused for up to 765 edges, and up to 773 if a commit is processed late in the skip. These bounds hold while nothing else holds ``cap_ready`` low, and the block reaches each of them.
* The tap register should be written only before a commit while no beats flow, and a seed that a schedule entry in use names should not be rewritten.
* A command whose position against the beats matters should follow a seed write after at least four idle edges.

In return, the second word of every failure record is written to the log memory within 8 ``clk`` edges of its beat being taken, which the front end's stop-on-fail counter relies on. The block takes one beat every cycle (8,960 Mb/s) while failing beats are at least two beats apart and at most one in three, mask changes are at least eight shifts apart, patterns are at least 16 shifts long and never restart, and ``log_ready`` and ``omap_ready`` stay high. The sustained workload measured 8,963 Mb/s, 3,580 beats in 3,580 cycles, in a simulation of each stepping's routed netlist.

Views
-----

``make all`` builds the layout and every hand-off view of stepping A under ``build/xru/views/``, and ``make views-check`` reads them back. Stepping B's views come from the same make rules in its own build folder (see stepping B). The abstract, the Liberty models and the constraints start with a line that names the make target which wrote them, and the SPEF files name it in their ``*PROGRAM`` line.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
   * - layout, with the kit's cells and SRAMs merged in
     - ``xru.gds``
     -
   * - abstract: pins with antenna data, supply pins, obstructions on Metal1 to TopMetal1
     - ``xru.lef``
     -
   * - routed netlist, without fill cells and supply connections
     - ``xru.v``
     -
   * - timing model, functional mode
     - ``xru_slow.lib``
     - cells and SRAMs at 1.08 V and 125 C, max RC
   * -
     - ``xru_typical.lib``
     - 1.20 V and 25 C, nominal RC
   * -
     - ``xru_fast.lib``
     - cells at 1.32 V and -40 C, SRAMs at 1.32 V and -55 C, min RC
   * - parasitics
     - ``xru_max.spef``, ``xru_nom.spef``, ``xru_min.spef``
     - max, nominal and min RC
   * - constraints of each mode
     - ``xru_func.sdc``, ``xru_shift.sdc``
     -

The abstract, the three Liberty models and the two SDC files of each stepping are also committed in ``hand_off/``, stepping A's in ``hand_off/xru/`` and B's in ``hand_off/xru_b/``, so the chip can take them without building the block. ``make views-commit`` copies them there from a build, and they are never edited by hand. The sign-off command compares them with the views of every new build in its ``rebuilt`` check, which wants the abstract and the constraints equal byte for byte and the Liberty figures within 1% or 0.5 ps. A change that moves the layout is therefore committed together with fresh copies. The layout, the netlist and the parasitics are not committed and come from make. In runs 31 (A and the grade) and 32 (B) the ``rebuilt`` check found the views that the build wrote equal to the committed ones in all three layouts, Liberty figures included.

Each timing model is written in a run of its own with only its corner's libraries and parasitics loaded. With several corners in one run, the fast model would get the slow corner's delays and hide hold misses at the chip. The models are written from the functional constraints without their driving cells, so no driver delay is counted into their arcs. They carry no on-chip variation, and the chip applies its own derate to them as to its own cells.

Parasitics are extracted with the kit's reference rules for the router, which are nominal. As in sign-off, the max and min corners scale their capacitance by 1.12 and 0.88, close to the spread of the kit's max and min rule sets. The SPEF files carry that factor in their capacitance unit (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), so a reader must take the unit from the header. The kit's max, nominal and min sets are not used directly, because they gave 2.6 times the capacitance of the reference rules, with the max and min sets 11% above and below the nominal one. Both comparisons were measured on run 14's layout and have not been repeated since.

The SDC files are the block's own constraints as the timer wrote them for the routed netlist. Their port delays refer to the clock pin of a register near the mean arrival (``-reference_pin``), so they time the block alone with its netlist and SPEF. At the chip the budgets above apply instead.

The read-back passed these items on every layout, on A's and the grade's views in run 31 and on B's in run 32:

.. list-table::
   :header-rows: 1

   * - view
     - check
     - stepping A
     - stepping B
   * - abstract
     - outline, and every pin's direction, use, layer and shape against the routed DEF
     - 2,359.12 × 1,484.20 um, 403 of 403 pins equal
     - 2,077.36 × 1,484.20 um, 403 of 403 pins equal
   * - abstract
     - supply pins on TopMetal1 alone, an obstruction on every layer in use
     - both supply pins, Metal1 to TopMetal1 blocked
     - the same
   * - netlist and SPEF
     - the netlist links, and every driver with a load is annotated
     - 0 unannotated at max and min RC, 42 unused SRAM outputs and 368 open outputs of spare cells without load
     - the same
   * - SDC
     - no unconstrained endpoint with the netlist and SPEF
     - none in func (slow and fast) and shift, none on the 523 spare cells either
     - the same
   * - Liberty
     - pins against the netlist's ports
     - 401 of 401 at each corner
     - 401 of 401 at each corner
   * - Liberty
     - port timing against the budgets, setup at slow and hold at fast
     - least margins: input setup 0.683 ns (``cap_first``), input hold 0.084 ns (``cap_xmask[38]``), output setup 2.058 ns (``scan_out[7]``), output hold 0.176 ns (``log_data[1]``)
     - least margins: input setup 0.397 ns (``cap_valid``), input hold 0.085 ns (``scan_in[10]``), output setup 2.448 ns (``cap_ready``), output hold 0.160 ns (``log_data[29]``)
   * - Liberty
     - clock tree arcs against the registers' arrivals in the timer
     - within 1 ps at both corners
     - within 1 ps at both corners
   * - Liberty
     - each arc slower at slow than at typical, and at typical than at fast
     - 121 arcs
     - 121 arcs

The port check reads the models as written, without on-chip variation, and takes the port drivers on clock and data as equal. It covers the setup and hold arcs of the inputs and the clock-to-output arcs of the outputs, and not the combinational arc to ``cap_ready``, which sign-off times as given above. ``scan_en`` and ``test_mode`` are held by case analysis, and ``rst_n`` and ``log_rst_n`` have no hold check and a bound inside the block, so the check gives none of the four a port budget. Sign-off times the reset ports' paths to the flops in ``clk`` with the constraints' input delay of 40% of the period.

``scan_in[0]`` has its setup and hold arcs against ``log_clk``, because chain 0 starts in the log domain. The functional constraints bound that path as a crossing, and the models keep it as a check against ``log_clk``.

Spare cells
-----------

Both steppings and the grade carry the same pool of 523 unused cells in 36 groups, 5,913 um² with their tie cells, in the same places. A late fix can take them into use by a change of metal and vias alone. The specification gives the mix and why. Every group holds one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``, the hold delay cell ``sg13g2_dlygate4sd3_1`` and an unconnected antenna diode ``sg13g2_antennanp``. Eleven of the groups also hold the scan flop with asynchronous reset ``sg13g2_sdfrbpq_1``, the clock gate ``sg13g2_slgcp_1``, a leaf clock buffer ``sg13g2_buf_4`` beside the flop and a ``sg13g2_buf_8``. 24 groups stand in the middle band, 8 in the seed channel, one in the pin window beside N3 and one in the south window, none in the strip that B gives up. No spare is in use in release 1.8.

``hand_off/xru/xru_spares.tsv`` and ``hand_off/xru_b/xru_spares.tsv`` list every spare with its kind, cell, lower left corner and orientation. They are written by ``make views`` from each routed layout and compared with each new build by the sign-off command's ``rebuilt`` check, and ``make signoff`` checks that B's list equals A's in every name, kind, cell and place.

Every input of a spare is tied low through a tie cell of its group (``spare_<group>_tie_<n>``), at most eight pins to a tie cell, and every output is open. A spare flop therefore sits in reset with its clock low, and no spare is on a clock tree, a scan chain or a reset net. Tied this way the pool draws about 0.1 uW at the typical corner (the idle power check's note on the spares).

Reach is the path length from a cell to the nearest spare of a kind, around the SRAMs and their 10 um halos, on a 5 um grid of the core (``make check-spares`` and ``make check-spares-b``). The worst figures:

.. list-table::
   :header-rows: 1

   * - kinds
     - bound
     - stepping A
     - stepping B
   * - nand2, nor2, inv, buf, aoi21, oai21, mux2, xnor2, delay, diode
     - 300 um
     - 274.9 to 280.1 um
     - 274.4 to 280.1 um
   * - flop, gate, leaf, drive
     - 600 um
     - 559.7 to 560.0 um
     - 559.6 to 560.0 um

The worst logic figures are met by cells just below row N3, about 640 um from the west edge, and in B also by a buffer just below N3 about 1,680 um from the west edge. The worst clock figures lie in the middle of the band, between clock groups.

A metal-only change on this block may change the wires and vias on Metal1 to Metal5 and the spares' connections: it may take a spare's inputs off its tie cell and connect its pins to the design's nets. It may not move, resize, add or remove any cell, fill and tie cells included, and it may not change the pins, the outline, the power grid or TopMetal1. Such a release is judged by the sign-off command's frozen check against this release's routed layouts with ``base_layers``, ``pins`` and ``outline`` kept. A flop taken into use takes its clock through its own group's leaf buffer (``spare_<group>_leaf_0``) and its reset from the reset net of its domain. The leaf buffer's input may never go on a leaf net, which already drives up to eight registers, the Liberty's fanout limit, nor on the trunk (nets driven by ``clktrunk_*`` or ``clktap_*`` cells) or any other net above the clock gates. A metal-only change can add no cell to split a full net. ``hand_off/xru/xru_spare_clocks.tsv`` and ``hand_off/xru_b/xru_spare_clocks.tsv`` give, for each of the eleven clock groups, the four nearest gated clock nets of ``clk`` that still have room for one more load, within the clock kinds' 600 um reach. Each line gives the net, its driver, its present loads, the path length from the leaf buffer to the driver around the SRAMs, and the clock arrival at the driver's output at the slow and fast corners. Take the nearest net whose arrival suits the new flop's paths. Like the spare lists, they are written by ``make views`` from each routed layout and compared by the ``rebuilt`` check, so use the lists of the release being changed. It stays off the scan chains, with its scan enable tied low, since stitching it in would change the chains' lengths and order.

A metal-only release writes the list of the spares that it took into use, one line per instance with the function that the cell now serves. That release's own spare lists carry a ``used`` column with the function, or ``-`` for a spare that is still free, while the lists of the release it changes stay as they were. Its spare clock list leaves out every group whose flop or leaf buffer is in use. ``make check-spares-eco`` and ``make check-spares-eco-b`` measure the reach of the spares that are left on its layouts, with the used spares counted as logic. The bounds above were set for the whole pool, so this reach is a measurement and not a check: each place beyond a bound is listed with its kind, the cells that had a now used spare as their nearest, their distance to the nearest free spare and the bound.

``make gds-layers`` and ``make gds-layers-b`` compare the GDS of a change with the GDS of the release that it changes (``GDS_BASE`` and ``GDS_CHANGED``, ``B_GDS_BASE`` and ``B_GDS_CHANGED``), layer by layer, and list each layer whose drawn shapes or texts changed with the area of the difference. Only the metal stack may change: Metal1 to Metal5, Via1 to Via4, MIM and Vmim, TopVia1, TopMetal1, TopVia2, TopMetal2 and Passiv, with every datatype. The comparison fails on any other layer. These are the front-end layers of the kit's layer table, which are Substrate, Activ, GatPoly, PolyRes, Cont, NWell, PWell, isoNWell, nBuLay, nBuLayCut, RedBuLay, pSD, nSD, SalBlock, ThickGateOx, NLDB, PLDB, NLDD, PLDD, NExt, PExt, NExtHV, PExtHV, INLDPWL and the bipolar layers (BiWind, BasPoly, EmWind, EmWind3, EmWiHV, EmWiHV3, EmPoly, DeepCo, ColOpen, ColWind, Varicap), and the markers and boundaries, which change only with a cell. Both files are merged from the same cell library, so the comparison first compares the two hierarchies cell by cell and then computes the exact difference of every layer where the top cells' shapes or instances differ or where a changed cell is placed. It takes 10 to 15 seconds on either stepping. With one spare flop moved by one site, it reports Activ, GatPoly, Cont, pSD and NWell (``make gds-layers-fails``), with the same areas as a flat comparison of the whole block on each of those layers.

The routed layouts rebuild bit for bit from the release commit at 8 threads (the Makefile's ``THREADS``). The final DEFs, which the frozen check of a later metal-only change reads, had these SHA-256 sums in runs 31 (A and the grade) and 32 (B), the same as a build of the same sources in the working tree on the same machine:

.. list-table::
   :header-rows: 1

   * - layout
     - file
     - SHA-256
   * - A
     - ``build/xru/final.def``
     - ``d33d3d0430fe1ef2eecda219a3279b072cc2d9c95b131e8c4a30f9ed80c5cd8b``
   * - B
     - ``build/xru_b/final.def``
     - ``e44a472c89fa769e47b48790568b923e6baf38dd93356c3a85ca884e6a8dd95f``
   * - 150 MHz grade
     - ``build/xru_150/final.def``
     - ``3228ec272128ede94a4084cdcba54d10d30b65cf42ae90c93dd23336f6d326a7``

``git checkout`` of the release commit and ``make build/xru/final.def build/xru_b/final.def`` and ``make grade`` rebuild them.

Pin access
~~~~~~~~~~

A spare is only of use if the router can reach its pins past the wiring that is already there. ``scripts/spare_access.tcl`` checks this for every signal pin of the pool on a routed layout. It holds every wire of the layout as a special wire, which the router keeps as it is, and takes the spares' inputs off their tie cells, whose nets lose their wiring because a change that uses a spare routes them again. Each spare then gets a trial net that joins its own signal pins (the antenna diode joins its group's inverter), and OpenROAD's detailed router routes the trial nets with the flow's signal layers and seed. A pin is not usable when the router has no access point for it, or when a short or spacing violation against held wiring is left within 0.5 um of it. The router's access points alone do not answer the question, because the router finds them once for each master, orientation and track offset, not under each instance's own wiring. The script writes a table of every pin with its master, direction, access points, verdict and reason, and it fails when it can't read the layout or finds no spare.

On release 1.8's layouts, in runs 31 (A and the grade) and 32 (B), it found:

.. list-table::
   :header-rows: 1

   * - layout
     - signal pins
     - usable
     - not usable
   * - A
     - 1,162 on 404 cells
     - 1,135
     - 27
   * - B
     - 1,162 on 404 cells
     - 1,136
     - 26
   * - 150 MHz grade
     - 1,162 on 404 cells
     - 1,162
     - 0

Every pin that is not usable is left with a short against another net's Metal2 wire. A's 27 are all outputs, those of ``spare_band1_buf_0``, ``spare_band3_buf_0``, ``spare_band3_nand2_0``, ``spare_band5_oai21_0``, ``spare_band9_inv_0``, ``spare_band9_oai21_0``, ``spare_band11_flop_0``, ``spare_band11_inv_0``, ``spare_band13_inv_0``, ``spare_band13_mux2_0``, ``spare_band14_oai21_0``, ``spare_band15_mux2_0``, ``spare_band15_oai21_0``, ``spare_band16_delay_0``, ``spare_band16_oai21_0``, ``spare_band17_delay_0``, ``spare_band19_inv_0``, ``spare_band20_inv_0``, ``spare_band20_oai21_0``, ``spare_band21_buf_0``, ``spare_band21_inv_0``, ``spare_band24_nand2_0``, ``spare_band24_oai21_0``, ``spare_band25_inv_0``, ``spare_band25_oai21_0``, ``spare_channel6_flop_0`` and ``spare_channel6_mux2_0``. Of B's 26, two are inputs, A of ``spare_band9_diode_0`` and A of ``spare_band12_diode_0``. The others are the outputs of ``spare_band1_buf_0``, ``spare_band3_delay_0``, ``spare_band3_flop_0``, ``spare_band5_delay_0``, ``spare_band7_inv_0``, ``spare_band8_buf_0``, ``spare_band9_inv_0``, ``spare_band10_inv_0``, ``spare_band10_nand2_0``, ``spare_band12_buf_0``, ``spare_band12_delay_0``, ``spare_band14_xnor2_0``, ``spare_band19_oai21_0``, ``spare_band21_oai21_0``, ``spare_band23_flop_0``, ``spare_band24_delay_0``, ``spare_band24_nand2_0``, ``spare_band25_inv_0``, ``spare_channel1_inv_0``, ``spare_channel5_inv_0``, ``spare_channel7_delay_0``, ``spare_channel9_inv_0``, ``spare_south1_delay_0`` and ``spare_window1_delay_0``. The grade, routed with Metal2 kept clear over the spare pins, has no pin out of reach (see "Spare cells of the grade").

The survey is cautious. On release 1.3's layout of A, ECO 1 connected a pin that the survey marks, under a wire that was held, so the layout tool's router reached a pin that the open router's trial did not. A marked pin is therefore worth a trial route before a change gives up its cell, and an unmarked one can be planned on.

ECO 1 (release 1.4)
-------------------

Release 1.4 tagged the log's counter record (the interface document, section "Counter record and fail counters") by a change of metal and vias alone on release 1.3's routed layouts of both steppings, with 33 spare cells, two spare flops among them for the sequence number. Those layouts and their views were release 1.4's and are not current. The metal ECO stage that made them is no longer part of the build and runs at commit 5a0cf79.

Since release 1.6 the tags are in the RTL that every layout is synthesized from, so the two ``counter_sequence`` registers are ordinary scan flops on the chains and no spare cell is in use. Every layer of release 1.8's layouts is new, so a chip that moves to release 1.8 from any earlier release needs a full mask set and the views in ``hand_off/``.

Stepping B
----------

Stepping B gives up a full-height strip of 281.76 um (587 of A's 4,873 sites) at the east edge, so its die is 2,077.36 by 1,484.20 um against A's 2,359.12 by 1,484.20 um. The strip's width was derived from B's own placed design in release 1.0 so that it placed at 48%, as the specification explains under "Stepping B". Every release since keeps both outlines, and run 32 placed B at 48.14% with the spare pool (47.94% without it). Its RTL, constraints and scan chains are those of stepping A. Its netlist, the spare pool included, is proved equal to A's routed netlist, in run 32 both by the sign-off command and by the equivalence checker. Every macro already lies inside B's outline in stepping A, so only standard cells are placed again, the spares aside, which stay at A's places.

North, south and west pins are at A's coordinates. The east edge moves 281.76 um west, and the east pins move with it, in A's order and at A's offsets along the edge. The port budgets, clock periods and resets are those above. B has its own clock tree and grid, so its clock arrivals, insertion delay, supply stripes and IR drop are given beside A's in the sections above.

``make b`` builds B's layout and views under ``build/xru_b/``, with the same file names as A's. It starts from A's routed database, so A is built first.

150 MHz grade
-------------

Since release 1.5 the block is also delivered as a grade that runs ``clk`` at 6.66 ns (150 MHz). It keeps the name ``xru``, the steppings' function and ports, the tagged counter record included, and stepping B's outline and pins, so it can take B's place in a chip floorplan. It is not a change of B's layout. It is laid out from a synthesis of its own at 6.66 ns, and every layer differs from B's. The specification derives its figures ("150 MHz grade"), and the interface document gives its timing at the ports (section "150 MHz grade"). The figures below are run 31's, on the grade's layout of release 1.8.

.. list-table::
   :header-rows: 1

   * - item
     - stepping B
     - 150 MHz grade
   * - RTL
     - ``rtl/`` with ``eco/rtl.patch``
     - the same
   * - netlist
     - A's routed netlist, from A's synthesis at 7.14 ns (33,830 cells)
     - its own synthesis at 6.66 ns, 34,733 cells
   * - layers
     - its own layout of A's netlist
     - every layer its own
   * - ``clk`` in func
     - 7.14 ns
     - 6.66 ns
   * - budgets of ``cap_*``, ``pm_*``, ``omap_*``
     - 2.9, 3.6 and 3.2 ns
     - 2.70, 3.36 and 2.98 ns
   * - die, pins and macro places
     - B's
     - the same
   * - scan chains
     - A's sixteen chains
     - sixteen chains of its own
   * - spare pool
     - 523 cells, none in use
     - 523 cells at the same places, none in use
   * - sign-off configuration and views
     - ``signoff/xru_b.toml``, ``hand_off/xru_b/``
     - ``signoff/xru_150.toml``, ``hand_off/xru_150/``

Budgets and neighbours
~~~~~~~~~~~~~~~~~~~~~~

Each interface keeps the share of the period that it has at 140 MHz, and the grade's budgets only hold if the neighbours meet the same shares. The budgets count from the mean clock arrival at the block's registers, in both directions, with a minimum delay of 0 ns, as in "Ports and budgets":

.. list-table::
   :header-rows: 1

   * - neighbour
     - drives its outputs to the block within
     - takes the block's outputs, its setup included, within
   * - capture front end, ``clk``
     - 2.70 ns (``cap_valid``, ``cap_first``, ``cap_last``, ``cap_resp``, ``cap_exp``, ``cap_xmask``)
     - 2.70 ns (``cap_ready``)
   * - pattern memory controller, ``clk``
     - 3.36 ns (``pm_valid``, ``pm_data``)
     - 3.36 ns (``pm_ready``)
   * - observability map, ``clk``
     - 2.98 ns (``omap_ready``)
     - 2.98 ns (``omap_valid``, ``omap_data``, ``omap_last``)
   * - failure memory controller, ``log_clk``
     - 4.5 ns (``log_ready``)
     - 4.5 ns (``log_valid``, ``log_data``)
   * - tester, scan, test and reset ports
     - 2.664 ns in func, 8 ns in shift
     - 2.664 ns in func, 8 ns in shift

For example, a front end that drives ``cap_valid`` at 2.9 ns after its clock edge, as it may at 140 MHz, takes 0.2 ns from the block's share, and the block is not timed for that. The feedthrough from ``cap_valid`` and ``cap_first`` to ``cap_ready`` has 6.66 - 2 × 2.70 - 0.21 = 1.05 ns inside the block when both neighbours' segments keep 2.70 ns. Sign-off timed it with both budgets applied and found 0.216 ns of setup slack at the slow corner, and 0.214 ns of hold slack at the fast corner with the 0 ns minimum. This is the least setup slack of the grade. The path from ``cap_first`` into the admission register, which has what the west budget leaves, missed by 0.013 ns at the slow corner in run 27 and has 0.530 ns of setup slack in run 31.

Outline, pins and scan
~~~~~~~~~~~~~~~~~~~~~~

The die is B's, 2,077.36 by 1,484.20 um, with the core of 2,057.28 by 1,462.86 um at (10.08, 11.34), and the macros stand in B's rows with B's orientations. Every signal pin stands where B has it: the north, south and west pins at the coordinates of "Outline and pins", and the east pins at B's x = 2,077.36 um, in B's order and at B's offsets along the edge. ``make grade-check-pins`` compares every signal pin of the grade's routed layout with B's routed layout. In run 31 it found 66 north, 105 south and 196 west pins at B's coordinates, the 34 east pins at B's offsets and in B's order, and no other pin. The supply stripes and the TopMetal2 straps that the IR-drop analysis assumes are those of stepping B in "Supplies and IR drop". Placed utilization before the clock tree is 48.08% with the spare cells (47.88% without them), against the grade's limit of 49.25%.

The grade's 6,071 flops form 16 chains, 9 of 379 flops and 7 of 380. Chain 0 passes from the ``log_clk`` domain into ``clk`` through the one lockup latch, as in the steppings. The chains are stitched on the grade's own placement, so they differ from B's, and a test program needs the grade's own chain order.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup and hold uncertainty
   * - ``clk``
     - 6.66 ns (150 MHz)
     - 20 ns (50 MHz)
     - 0.21 ns and 0.05 ns
   * - ``log_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 20 ns, in phase with ``clk``
     - 0.30 ns and 0.05 ns

The paths between the clocks are bounded inside the block by ``set_max_delay -ignore_clock_latency`` of 6.0 ns, below the ``clk`` period, with no hold check. Insertion delay at the slow corner, with the driver, max RC parasitics and the 5% derate, is 1.905 ns for ``clk`` (limit 2.35 ns) and 1.825 ns for ``log_clk`` (limit 2.7 ns), on the grade's final DEF with its views' SPEF. On the same basis the trunk check gives the registers' ``clk`` arrivals, SRAM clock pins aside:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest
     - mean
   * - slow
     - 1.149 ns
     - 1.905 ns
     - 1.729 ns
   * - fast
     - 0.491 ns
     - 0.790 ns
     - 0.722 ns

On the basis of "Clocks and modes" (from the block's pin at the slew of an ``sg13g2_buf_2``, without the driver's delay or on-chip variation), the read-back of the views gives ``clk`` 0.406 to 1.769 ns (mean 1.601 ns) at the slow corner and 0.156 to 0.732 ns (0.667 ns) at the fast corner, and ``log_clk`` 1.035 to 1.672 ns (1.553 ns) and 0.408 to 0.679 ns (0.630 ns).

The trunk has B's cells and places, with two sizes changed for idle power: band east's and the seed region's branch buffers are ``sg13g2_buf_8``. As in B, the north region's delay tap, ``clktap_north`` (``sg13g2_buf_4`` at 1,037.28, 1,096.20 um), feeds the tree builder, and the builder's root below it is kept. The north region holds 105 registers behind ten sinks. The north branch's output is at 0.661 ns and the tap's at 0.826 ns at the slow corner (0.300 and 0.367 ns at the fast corner). The regions' mean arrivals are within 0.106 ns of each other at the slow corner and 0.035 ns at the fast corner. The SRAM clock pins arrive at least 0.961 ns (slow) and 0.382 ns (fast) before the registers' mean, and at least 0.952 ns and 0.376 ns before the earliest register that captures their own read data.

In run 26, the first whole run of release 1.6's RTL, the grade's delay tap drove the north region's five sinks directly. One of them was the port register ``u_cmd.pm_ready``, whose clock came 0.746 ns ahead of the mean of the port registers (sign-off's limit 0.5 ns), with a clock slew of 155 ps at the typical corner (limit 150 ps). That is why the tap now feeds a tree.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries the pool of "Spare cells", 523 cells in 36 groups with 5,913 um², at the places of the plan that the specification describes, with none in use. The same rules for a metal-only change hold. ``hand_off/xru_150/xru_spares.tsv`` lists every spare with its place, and ``hand_off/xru_150/xru_spare_clocks.tsv`` gives each of the eleven clock groups up to four gated clock nets of ``clk`` with room for one more load, with their arrivals. These lists are the grade's own, because its clock nets are not B's. The reach on the grade's routed layout (``make grade-check-spares``) is 275.6 to 280.1 um for the logic kinds against 300 um, and 560.0 to 560.1 um for the flop, gate, leaf and drive buffer against 600 um.

The grade keeps Metal2 clear over the spare pins while its other nets are routed and routes the spares' tie nets last (the specification, "150 MHz grade"), so that every spare pin can be reached. A change that uses a spare reroutes its tie net as usual. The pin survey's figures for the grade are given with the steppings' under "Pin access".

Power of the grade
~~~~~~~~~~~~~~~~~~

At the typical corner, with the activity of the workload at 6.66 ns (``make grade-check-power``), the standard cells draw 30.210 mW at full load and 1.758 mW in idle, 5.8% of full load, against the grade's limits of 32.8 and 1.78 mW. Idle is 0.022 mW under its limit. The SRAMs add about 8.99 mW at full load and 0.37 mW in idle, from their typical models, which are estimates. Static IR drop in sign-off is 0.27% on VDD (3.19 mV) and 0.20% on VSS (2.45 mV), against 3% on each rail.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make grade`` builds the layout and the views of "Views" under ``build/xru_150/views/``, the GDS, the routed netlist and the SPEF files included. The abstract, the three Liberty models, the two SDC files and both spare lists are committed in ``hand_off/xru_150/`` by ``make grade-views-commit``, and the sign-off command's ``rebuilt`` check compares them with each new build. The Liberty models and the SDC files carry the grade's period and budgets, and the abstract is B's in outline and pins. A chip that uses the grade takes these views and none of B's.
