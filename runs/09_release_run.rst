Whole run from a clean checkout
===============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 50d0050 with an empty home folder:
synthesis, the whole flow to GDS and the views, the sign-off command, and then the project's own checks on
the layout that sign-off judged. This is the layout of run 9, rebuilt from committed files alone, with the
supply sources printed again. The verdict::

  SIGNOFF PASS xru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone's location, so it was not applicable there; it passes
in the project's own checkout and in CI. The project's checks then printed::

  pass utilization 43.04% (cells 681603 um2, macros 754327 um2), target 42.0% +- 1.5
  pass 16 chains of 379 to 380 flops
  pass 6002 of 6073 flops behind clock gates (98.8%), target 90%
  pass at most 2 clock gates in series, limit 2
  pass clk insertion delay 1.832 ns at 5843 sinks, limit 2.7 ns
  pass log_clk insertion delay 1.770 ns at 243 sinks, limit 2.7 ns
  pass idle standard-cell power 2.023 mW is 5.9% of full load (34.370 mW), limit 15%
  SCAN PASS: 16 chains shift cleanly
  RESET STATE PASS: no control output unknown in 200 cycles

=================================  =================
Figure                             Run 11
=================================  =================
setup, func, slow corner           +0.731 ns
hold, both modes, fast corner      +0.024 ns
static IR drop, VDD and VSS        0.09% and 0.07%
DRC (kit deck, main and extra)     0
compared response                  8,963 Mb/s
cells after synthesis              35,139
=================================  =================

The utilization of this layout was 43.04% against 42%, and its global route ended with 39 edges over
their adjusted capacity. Both are treated in the record on the outline and the overflow, whose layout
followed as run 12.
