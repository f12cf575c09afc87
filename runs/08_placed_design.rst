Placed design at 384 chains
===========================

The placed design of commit fccf6ca, after the scan swap, stitching and detailed placement, before the
clock tree. Timing here uses ideal clocks and the wire values of the technology LEF, which read about half
the extracted capacitance (see the record on wire estimates), so the setup figure is optimistic.

.. image:: xru_placed.png
   :width: 480

The floorplan check read the placed DEF::

  pass utilization 41.98% (cells 682087 um2, macros 754327 um2), target 42.0% +- 0.3
  pass 66 north pins in place
  pass 105 south pins in place
  pass 196 west pins in place
  pass 34 east pins in place
  pass signal layers Metal2-Metal5
  pass TopMetal2 is unused
  pass 16 chains of 379 to 380 flops

Placed timing at the slow corner, with scan flops, clock gates, 5% derates and uncertainty: worst setup
slack +0.22 ns and no negative total, which is inside the 0.36 ns allowed at this stage. Hold reads
-0.52 ns before the tree is built and is repaired after it.

Every SRAM output goes straight into a register at the macro. The worst read path of each macro:

==========================================  ============
Macro                                       Setup slack
==========================================  ============
u_sequencer.g_seed[0..3]                    1.00 to 1.08 ns
u_sequencer.g_schedule[0..1]                1.11 to 1.13 ns
u_obs_store.g_ring[0..1]                    0.99 to 1.06 ns
u_log_fifo.u_memory (on log_clk)            3.61 ns
==========================================  ============

A read path from the log memory, for example::

  u_log_fifo.u_memory.u_macro/B_DOUT[0]   5.62   5.62 ^  (RM_IHPSG13_2P_256x32_c2_bm_bist)
  rebuffer5303/X (sg13g2_buf_1)           0.15   5.77 ^
  u_log_fifo.capture_data[0]/D                   5.77 ^
  library setup time                     -0.33   9.37
  slack (MET)                                    3.61
