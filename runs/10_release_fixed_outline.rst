Whole run on the fixed outline
==============================

``make signoff SIGNOFF_ARGS=--record`` ran again in a fresh clone, of commit fccf6ca, which carries the
outline fixed at 42% of the placed design, the narrower rail via stacks, the pin window blockage and the
lower placement density. The sign-off command passed every check that applies::

  PASS  drc          3 of 3 items passed, 1772 s
  SIGNOFF PASS xru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks then ran on the same layout, and one item of the clock check failed::

  pass utilization 41.98% (cells 682087 um2, macros 754327 um2), target 42.0% +- 0.3
  pass clk insertion delay 1.955 ns at 5843 sinks, limit 2.7 ns
  FAIL unit gate u_expander.u_unit_gate.u_cell at 0.986 ns, later than half the insertion delay
  pass log_clk insertion delay 2.129 ns at 243 sinks, limit 2.7 ns
  pass idle standard-cell power 2.363 mW is 6.7% of full load (35.270 mW), limit 15%
  SCAN PASS: 16 chains shift cleanly
  RESET STATE PASS: no control output unknown in 200 cycles

The expander's unit gate clocks five flops directly besides the expander's register gate, so the tree
builder balances its input like a leaf. The larger core lengthened the tree by 0.12 ns, and the gate
moved from 0.855 of 1.832 ns to 0.986 of 1.955 ns, 8 ps past half the insertion delay. The other eleven
unit gates sit at 0.58 to 0.76 ns. The miss stays listed until the clock tree stage places every unit
gate's input near the root.

===================================  =================  =================
Figure                               Run 11 (50d0050)   Run 12 (fccf6ca)
===================================  =================  =================
setup, func, slow corner             +0.731 ns          +0.854 ns
hold, both modes, fast corner        +0.024 ns          +0.042 ns
clk insertion delay, slow            1.832 ns           1.955 ns
clock skew (sign-off)                0.205 ns           0.167 ns
utilization, placed after swap       43.04%             41.98%
utilization, routed                  45.2%              44.3%
overflow at global route             39 edges           3 edges
static IR drop, VDD                  0.09%              0.29%
power, full-load window              42.5 mW            43.4 mW
idle standard-cell power             5.9%               6.7%
placed cells (routed design)         45,295             46,117
DRC, router and kit deck             0 and 0            0 and 0
===================================  =================  =================

The IR drop rose because the rail via stacks under each TopMetal1 stripe are now two columns wide; it
stays a tenth of the 3% limit.
