Integration notes
=================

Debrecen-XRU is delivered as one hardened block, ``xru``, for IHP SG13G2. These notes give what the chip has to provide and what it gets. The behaviour at the ports is in the interface document, and the block's construction in the specification.

Views
-----

``make all`` builds the layout and every hand-off view under ``build/xru/`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/xru/xru.gds``
   * - abstract
     - ``build/xru/views/xru.lef``
   * - timing models, one session per corner
     - ``build/xru/views/xru_slow.lib``, ``xru_typical.lib``, ``xru_fast.lib``
   * - netlist
     - ``build/xru/views/xru.v``
   * - parasitics
     - ``build/xru/views/xru.spef``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

The timing models are written from a constraint set without driving cells, so that their arcs do not carry the driver of the block's own clock port.

Clocks and resets
-----------------

``clk`` runs at 140 MHz and ``log_clk`` at 100 MHz, with no phase relation in functional mode. In scan shift the tester drives both at 50 MHz in phase. Both resets are active low, asserted asynchronously and released inside the block. Each must stay low for at least 30 ns with both clocks running.

In a two-state simulator a reset that is low from time 0 never has a falling edge, and registers behind a closed clock gate keep their start values. Our testbench therefore runs both clocks for 40 ns before it asserts the first reset, and a chip testbench should do the same.

``scan_en`` and ``test_mode`` must be tied to 0 in functional operation. ``scan_en`` is also the test enable of every clock gate.

Ports and budgets
-----------------

Port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree must balance the block's clock pins against its own registers at that arrival. The budgets hold in both directions on each interface.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - inside the block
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
   * - clocks, resets, test and scan
     - south
     - ``clk``
     - 40% of the period

The front end's stop-on-fail counter can rely on the failure log: the second word of a failure record is written to the log memory at most 8 ``clk`` edges after its beat was taken.

Pins
----

North and south pins lie west of 74% of stepping A's width, so the same coordinates hold on stepping B. The east pins keep their order and offsets along the edge in both steppings. Signals use Metal1 to Metal5. The supply pins are vertical TopMetal1 stripes.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on its TopMetal1 stripes. The chip is expected to cross them with TopMetal2 straps at a pitch of 100 um, which is the assumption under the block's IR-drop figure. The drop of 3% per rail is the block's own share. The chip's grid adds its drop on top, so the chip's budget has to leave room for both.

Scan
----

The block has sixteen scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, balanced within 5%, with ``scan_en`` and both clocks at 50 MHz. A chain that passes between the clock domains does so through a lockup latch. The chains are stitched by location after placement, so their order follows the layout.

Stepping B
----------

Stepping B gives up a full-height strip of 292.32 um at the east edge, so its die is 2,066.80 by 1,484.20 um against A's 2,359.12 by 1,484.20 um. Its RTL, constraints and scan chains are those of stepping A, and its netlist is proved equal to A's. Every macro already lies inside B's outline in stepping A, so only standard cells are placed again.

North, south and west pins are at A's coordinates. The east edge moves 292.32 um west, and the east pins move with it, in A's order and at A's offsets along the edge. The port budgets, clocks and resets are those above.

``make b`` builds B's layout and views under ``build/xru_b/``, with the same file names as A's. It starts from A's routed database, so A is built first.
