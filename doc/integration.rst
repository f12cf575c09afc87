Integration notes
=================

Debrecen-XRU is delivered as one flat hardened block, ``xru``, in IHP SG13G2, in two steppings. Stepping A has the full outline. Stepping B is the same netlist, scan chains included, on an outline with a full-height strip taken off the east edge. These notes give what the chip needs to place, connect, clock and time the block. The behaviour at the ports is specified in the interface document ("Debrecen-XRU interface"), and the block's construction in the specification ("Debrecen-XRU specification").

The figures below name the run that produced them. Run 18 is the last whole sign-off run, of both steppings, on the RTL frozen at commit 774b13b. Run 14 built the hand-off views from the earlier RTL and layout scripts and read them back, and its figures are kept where run 18 did not renew them (see the run table). The floorplan stage places the outline and every pin from the flow's settings and the macro rows alone, so these do not move between runs.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A
     - stepping B
   * - die (the abstract's size)
     - 2,359.12 × 1,484.20 um (run 14)
     - see stepping B
   * - core
     - 2,339.04 × 1,462.86 um at (10.08, 11.34) in the die (run 14)
     - 87.5% of A's core width, about 2,047 um, same height (see stepping B)
   * - utilization, placed after the scan swap
     - 42.21% (run 18)
     - 48% planned (see stepping B)

Every signal pin is a 0.2 um wide, 0.72 um deep rectangle at the die edge, on Metal3 on the west and east edges and on Metal2 on the north and south edges. Within a bus, bit 0 has the lowest coordinate. The table gives the centre of the first and last pin of each group along its edge (run 14). The abstract ``xru.lef`` holds every pin shape.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order along the edge
     - centres along the edge (um)
   * - west (x = 0)
     - Metal3
     - ``cap_valid``, ``cap_ready``, ``cap_first``, ``cap_last``
     - y = 351.12, 352.80, 354.90, 357.00
   * -
     -
     - ``cap_resp[63:0]``, ``cap_exp[63:0]``, ``cap_xmask[63:0]``
     - y = 359.10 to 487.62, 489.72 to 618.24, 620.34 to 748.86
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
   * - east (x = die width)
     - Metal3
     - ``log_valid``, ``log_ready``, ``log_data[31:0]``
     - y = 900.48, 902.16, 904.26 to 958.86

Stepping B keeps the north, south and west pins at exactly these coordinates. Its east pins keep their order and their y coordinates and move with the east edge. North and south pins lie west of 74% of A's width, so they stay out of the eastmost 15% of either outline.

Signals use Metal1 to Metal5 inside the block, and the abstract blocks Metal1 to TopMetal1 over the whole outline. The chip may route over the block only on TopMetal2.

Supplies and IR drop
--------------------

The supply pins are vertical TopMetal1 stripes, 6 um wide, from y = 11.12 to about 1,474.8 um. ``VSS`` stripes are centred at x = 40.08 + 120k um and ``VDD`` stripes at x = 100.08 + 120k um, so the two nets alternate every 60 um (20 ``VSS`` and 19 ``VDD`` stripes in A). Below them, Metal5 straps run east-west and reach the SRAMs' supply pins. The block has one supply pair and no other supply pin.

The chip is expected to run horizontal TopMetal2 straps across the stripes at a pitch of 100 um and connect them to every stripe that they cross. Our IR-drop figure assumes exactly that: stepping A's sign-off configuration feeds each rail at every crossing of a TopMetal1 stripe with y = 100, 200, ..., 1,400 um. A different pitch or position needs the analysis to be repeated.

The specification's limit of 3% static drop per rail is this block's own share, counted from its TopMetal1 pins. The drop in the chip's grid down to those pins adds to it and has to fit in the chip's own share. Measured with the workload's full-load activity, the block uses 0.29% on ``VDD`` and 0.24% on ``VSS`` in stepping A (run 13, sign-off). Stepping B: see stepping B.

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

The port budgets below count from the mean clock arrival at the block's registers, so the chip's tree should deliver the block's clock pins early by that amount against its own registers. Measured from the block's clock pin, at the slew that a ``sg13g2_buf_2`` gives it but without the driver's delay, and without on-chip variation (run 14):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers' arrival, earliest to latest
     - mean
   * - ``clk``
     - slow
     - 1.496 to 1.869 ns
     - 1.757 ns
   * - ``clk``
     - fast
     - 0.610 to 0.762 ns
     - 0.728 ns
   * - ``log_clk``
     - slow
     - 1.582 to 2.010 ns
     - 1.773 ns
   * - ``log_clk``
     - fast
     - 0.655 to 0.811 ns
     - 0.740 ns

The Liberty views carry the same earliest and latest arrivals as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. Insertion delay with the driver and the 5% derate is 2.022 ns for ``clk`` and 2.198 ns for ``log_clk`` at the slow corner (run 14, against 1.955 ns and 2.129 ns with nominal parasitics in run 13), within the specification's 2.7 ns.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in their own clock inside the block. Each must be held low for at least 30 ns, with both clocks running, so that the other domain's synchronizer sees it. Either reset may be asserted alone or together with the other, and they may be released in either order. ``cap_ready`` stays low until both are released, the log flush has been acknowledged and a commit has been processed, so the front end needs no reset sequence of its own. What each reset does at the ports is in the interface document, section "Resets".

In a two-state simulator a reset that is low from time 0 never has a falling edge, and registers behind a closed clock gate keep their start values. Our testbench therefore runs both clocks for 40 ns before it asserts the first reset, and a chip testbench should do the same.

In scan shift both resets are held high, and ``test_mode`` at 1 bypasses the reset synchronizers.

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

There are 16 chains of 379 or 380 flops each (run 14). Chain 0 passes from the ``log_clk`` domain into the ``clk`` domain through one lockup latch. The chains are stitched by location after placement, so which flops a chain holds follows the layout. Stepping B keeps A's chains exactly. Shift runs at 50 MHz with both clocks in phase, ``scan_en`` and ``test_mode`` at 1 and both resets high. No chain ends on the first stage of a synchronizer.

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
   * - scan and test ports
     - south
     - ``clk``
     - 40% of the period (2.856 ns in func, 8 ns in shift)
   * - every port in shift
     -
     - ``clk`` or ``log_clk``
     - 8 ns

The resets have no budget at the chip. Their path from the pin to the synchronizers is bounded inside the block.

``cap_ready`` is not a plain register output. It comes from the admission register through one gate that also takes ``cap_valid`` and ``cap_first``, so that a pattern start which the block cannot judge yet is refused in the cycle in which it is offered. Only those two inputs reach ``cap_ready``. ``cap_last`` and the beat's data do not. The chip's timing must see the path as one through the block, with these figures counted from the mean clock arrival at the block's registers:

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

On the hold side the clock arrival spread at the fast corner is about 0.1 ns, so layout places a delay cell on the path inside the block. The front end must drive ``cap_valid``, ``cap_first`` and the beat's data from its registers and must not make them depend combinationally on ``cap_ready``, or the two sides form a combinational loop. ``cap_ready`` also falls asynchronously when either reset is asserted.

A front end must keep these rules at the ports. Each is specified in full in the interface document.

* Every port follows the valid/ready rules: a sender keeps valid and data steady until the transfer, and never makes them depend on ready. ``pm_ready`` is registered, ``cap_ready`` is registered apart from the gate above, and both may fall while the far side's valid is high.
* ``cap_first`` marks shift 0 of a pattern and ``cap_last`` its last shift, and one beat may carry both. A restart, or a start after beats outside a pattern, may be refused until its mask is ready, and it must then stay on offer, unchanged, until it is taken. At 384 chains a start is taken at most 9 edges after it is first offered, or after a commit processed while it is refused, so at most 17 edges in all. After a mismatch, whose skipped entries are read at one every three cycles, a start can be refused for up to 767 edges.
* The tap register should be written only before a commit while no beats flow, and a seed that a schedule entry in use names should not be rewritten.
* A command whose position against the beats matters should follow a seed write after at least four idle edges.

In return, the second word of every failure record is written to the log memory within 8 ``clk`` edges of its beat being taken, which the front end's stop-on-fail counter relies on. The block takes one beat every cycle (8,960 Mb/s) while failing beats are at least two beats apart and at most one in three, mask changes are at least eight shifts apart, patterns are at least 16 shifts long, and ``log_ready`` and ``omap_ready`` stay high.

Views
-----

``make all`` builds the layout and every hand-off view of stepping A under ``build/xru/views/``, and ``make views-check`` reads them back. Stepping B's views come from the same make rules in its own build folder (see stepping B). The abstract, the Liberty models and the constraints of both steppings are also committed, in ``hand_off/xru/`` and ``hand_off/xru_b/``. Each text view starts with a header that names the make target which wrote it.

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

Each timing model is written in a run of its own with only its corner's libraries and parasitics loaded. With several corners in one run, the fast model would get the slow corner's delays and hide hold misses at the chip. The models are written from the functional constraints without their driving cells, so no driver delay is counted into their arcs. They carry no on-chip variation, and the chip applies its own derate to them as to its own cells.

Parasitics are extracted with the kit's reference rules for the router, which are nominal. As in sign-off, the max and min corners scale their capacitance by 1.12 and 0.88, close to the spread of the kit's max and min rule sets (11% above and below their nominal set on this layout). The SPEF files carry that factor in their capacitance unit (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), so a reader must take the unit from the header. The kit's max, nominal and min sets are not used directly, because on this layout they give 2.6 times the capacitance of the reference rules (run 14).

The SDC files are the block's own constraints as the timer wrote them for the routed netlist. Their port delays refer to the clock pin of the register nearest the mean arrival (``-reference_pin``), so they time the block alone with its netlist and SPEF. At the chip the budgets above apply instead.

The read-back of run 14 checked:

.. list-table::
   :header-rows: 1

   * - view
     - check
     - result (run 14)
   * - abstract
     - outline, and every pin's direction, use, layer and shape against the routed DEF
     - 2,359.12 × 1,484.20 um, 403 of 403 pins equal
   * - abstract
     - supply pins on TopMetal1 alone, an obstruction on every layer in use
     - both supply pins, Metal1 to TopMetal1 blocked
   * - netlist and SPEF
     - the netlist links, and every driver with a load is annotated
     - 0 unannotated at max and min RC, 42 unused SRAM outputs without load
   * - SDC
     - no unconstrained endpoint with the netlist and SPEF
     - none in func (slow and fast) and shift
   * - Liberty
     - pins against the netlist's ports
     - 401 of 401 at each corner
   * - Liberty
     - port timing against the budgets, setup at slow and hold at fast
     - least margins: input setup 1.030 ns (``cap_valid``), input hold 0.128 ns (``scan_in[0]``), output setup 2.234 ns (``omap_valid``), output hold 0.158 ns (``log_data[17]``)
   * - Liberty
     - clock tree arcs against the registers' arrivals in the timer
     - within 1 ps at both corners
   * - Liberty
     - each arc slower at slow than at typical, and at typical than at fast
     - 121 arcs

The port check reads the models as written, without on-chip variation, and takes the port drivers on clock and data as equal. ``scan_in[0]`` has its hold arc against ``log_clk``, because chain 0 starts in the log domain. The functional constraints bound that path as a crossing, and the model keeps it as a hold check.

Stepping B
----------

Stepping B gives up a full-height strip of 292.32 um at the east edge, so its die is 2,066.80 by 1,484.20 um against A's 2,359.12 by 1,484.20 um. Its RTL, constraints and scan chains are those of stepping A, and its netlist is proved equal to A's. Every macro already lies inside B's outline in stepping A, so only standard cells are placed again.

North, south and west pins are at A's coordinates. The east edge moves 292.32 um west, and the east pins move with it, in A's order and at A's offsets along the edge. The port budgets, clocks and resets are those above.

``make b`` builds B's layout and views under ``build/xru_b/``, with the same file names as A's. It starts from A's routed database, so A is built first.
