Unit gates ahead of the tree's delay buffers
============================================

Run 12 missed one item of the project's clock check: the expander's unit gate took its clock at 0.986 ns,
8 ps past half of the 1.955 ns insertion delay. Its clock pin hung on the sixth buffer from the port. The
last three buffers each drove a single load within 12 um of the gate. They were delay buffers that the
tree builder had added to balance the gate, whose own branch is short (0.83 ns from its clock pin to its
flops, against about 1.2 ns below the slice gates), and together they cost 0.55 ns.

The clock tree stage now finds every unit gate (a gate that clocks another gate), takes the chain of
single-load tree buffers right above it, within 50 um, and moves the chain below the gate in reverse
order, so that the gate drives the smallest buffer. No cell moves. In this layout that moved three
buffers under the expander's gate and one under the gate of slice 3.

Run 13 was a whole ``make signoff`` in a fresh clone of commit 337078e. The sign-off command passed every
check that applies, and every project check passed::

  SIGNOFF PASS xru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  pass clk insertion delay 1.955 ns at 5843 sinks, limit 2.7 ns
  pass unit gate u_expander.u_unit_gate.u_cell at 0.626 ns
  pass log_clk insertion delay 2.129 ns at 243 sinks, limit 2.7 ns
  pass idle standard-cell power 2.303 mW is 6.5% of full load (35.270 mW), limit 15%
  SCAN PASS: 16 chains shift cleanly
  RESET STATE PASS: no control output unknown in 200 cycles

The lock check had nothing to compare in that clone's location; it passes in the project's checkout and in
CI.

===================================  =================  =================
Figure                               Run 12 (fccf6ca)   Run 13 (337078e)
===================================  =================  =================
expander unit gate, clock arrival    0.986 ns (miss)    0.626 ns
clk insertion delay, slow            1.955 ns           1.955 ns
setup, func, slow corner             +0.854 ns          +0.829 ns
hold, both modes, fast corner        +0.042 ns          +0.053 ns
clock skew (sign-off)                0.167 ns           0.184 ns
port register skew (sign-off)        n/a                0.099 ns
overflow at global route             3 edges            2 edges
static IR drop, VDD                  0.29%              0.29%
idle standard-cell power             6.7%               6.5%
placed cells (routed design)         46,117             45,683
DRC, router and kit deck             0 and 0            0 and 0
===================================  =================  =================

A first version kept the chain's order, so that the small gate cell drove the largest buffer. It also
passed the check, but insertion delay rose to 1.984 ns and skew over the flops to 0.550 ns, so it was not
kept. Buffers after the unit gates before the tree made the expander's gate later (1.229 ns).
