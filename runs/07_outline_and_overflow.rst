Outline at 42% and the global-route overflow
============================================

The routed layout of run 9 placed at 43.04% after the scan swap, and its global route ended with 39 gcell
edges over their adjusted capacity (40 tracks). Both were worked on at placement and global route, with 6
threads, before the layout was rebuilt with the project's usual 8.

The outline had been sized from the synthesized netlist, and placement adds port buffers and other cells
that the netlist lacks. We now fix the core at the size that the placed, swapped design needs at 42% and
1.6:1 (681,603 um2 of cells and 754,327 um2 of macros give 3.419 mm2, written as 2,339.04 by 1,462.86 um),
and the floorplan check holds utilization to 42.0 +- 0.3 points.

The congestion map put the remaining edges under the TopMetal1 stripes and at the foot of the N3 row in
the pin window. Under every 6 um stripe each rail carried a stack of 14 columns of cuts from Metal1 to
TopMetal1, which closed Metal2 to Metal4 across the stripe at every row; vertical capacity there fell to
3 to 9 tracks, against 18 elsewhere. The stacks are now two columns wide. In the pin window cells were
packed to 60% beside N3 and took the Metal2 that the north-south routes need, so a placement blockage
now keeps the window free at N3's height. The placement density target went from 0.60 to 0.50, since
the cells gathered in clusters at the target density while the core averages about a third.

=======================================  ==================  ==================
Figure                                   Before (run 9)      After (trial)
=======================================  ==================  ==================
utilization, placed after the scan swap  43.04%              41.98%
core                                     2,310 x 1,444 um    2,339 x 1,463 um
overflow at global route                 39 edges, 40 tr.    3 edges, 3 tr.
setup at global route, slow corner       +0.821 ns           +0.932 ns
hold at global route, fast corner        +0.100 ns           +0.100 ns
router DRC after detailed route          0                   0
quick sign-off, setup and hold           +0.731 / +0.024 ns  +0.854 / +0.042 ns
=======================================  ==================  ==================

The last edges are placement noise: over three placement seeds the final settings gave 3, 0 and 2 edges.
A 40% partial blockage over the window gave 0, 4 and 6, so it was not kept. Routability-driven global
placement, one column of cuts and on-grid rail vias were tried and did not help. Three edges of one
track each remain, every one with free tracks, and stay listed as open.
