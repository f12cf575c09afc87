Stepping B on A's routed netlist
================================

Stepping B takes 609 sites (292.32 um) off the east edge of A's core. All runs below were made with 4
threads, on a layout of A built with the same 4 threads.

Run B1 started from A's stitched database, as the plan has it. The outline checks passed (48.00%
utilization, every pin where A has it, 16 chains of 379 to 380 flops), and the quick sign-off passed with
+0.378 ns of setup and +0.025 ns of hold. Global route ended with 9 gcell edges one or two tracks over their
adjusted capacity, 8 of them in the seed channel near the west side of the pin window, against 2 in A. The frozen check
against A's routed database then failed::

  FAIL  frozen       2 of 3 items passed, 47 s
          fail logic: 586 changes: g_slice[0].u_slice.s3_count[0] (its logic differs from _33325_.Y, _33327_.Y on), ...

The cause is in A's own setup repair after the clock tree. Its rounds marked ``r`` rebuild logic cones
around the worst endpoint (``u_ingress.cap_ready``), so A's routed netlist is no longer its stitched one
with buffers and sizes added. B, repaired on its own placement, cannot arrive at the same cones.

B now starts from A's routed database. The outline stage writes A's netlist without fill as the reference
for B's sign-off, takes off the fill, every routed wire and all 7,580 buffers (clock tree, repairs, hold and
ports), and then cuts the outline as before. A setting kept in the database stops every later repair in B
from rebuilding logic or swapping pins, so B differs from A in sizes and buffers only. In run B2 the frozen
check found 0 changes of logic, ports and pin order, and the equivalence checker proved B's routed netlist
equal to A's register by register, scan outputs included, with no unknown value taken as either. The same
job rejected B's netlist with one NAND turned into a NOR, and, tried once by hand, with two scan inputs
swapped.

Run B3 was a whole sign-off run on the layout of B2::

  SIGNOFF PASS xru_b: 30 passed; not applicable: rebuilt, levels, faults, record
  pass utilization 48.26% (cells 690651 um2, macros 754327 um2), target 48.0% +- 0.3
  pass clk insertion delay 2.075 ns at 5843 sinks, limit 2.7 ns
  pass idle standard-cell power 2.403 mW is 6.8% of full load (35.170 mW), limit 15%
  SCAN PASS: 16 chains shift cleanly
  RESET STATE PASS: no control output unknown in 200 cycles

===================================  =================  =================
Figure                               Run B1             Run B2 and B3
===================================  =================  =================
start                                A's stitched       A's routed
utilization, placed                  48.00%             48.26%
worst setup, placed, ideal clocks    -0.50 ns           +0.11 ns
overflow at global route             9 edges            1 edge
setup, func, slow corner             +0.378 ns          +0.818 ns
hold, both modes, fast corner        +0.025 ns          +0.023 ns
frozen logic against A               586 changes        0 changes
clk and log_clk insertion delay      n/a                2.075 and 1.666 ns
clock skew (sign-off)                n/a                0.188 ns
static IR drop                       n/a                0.25%
placed cells (routed design)         n/a                46,494
DRC, router and kit deck             0 and n/a          0 and 0
===================================  =================  =================

Utilization is 0.26 points over 48% because B keeps the cell sizes that A's repairs chose. It lies within
the floorplan check's band. The worst hold slack (+0.023 ns, functional mode at the fast corner) is half of
A's. The global route of B2 was not studied further, since it has one edge over and detailed routing is
clean. The lock check ran in the project's own checkout. A whole ``make signoff`` from a fresh clone, with
A and B in one run, has not been made yet.

The routed layout of B, without its fill cells:

.. image:: xru_b_routed.png
