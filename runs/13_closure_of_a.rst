Closure of stepping A: restart rule, margins, seed channel and unit gate
========================================================================

Run 15 was a set of trials at 8 threads, each a whole flow to GDS followed by sign-off's slack and
electrical checks, on the restart RTL as it stood before commit 8d64bcc. Run 16 was a whole
``make signoff`` in a fresh clone of commit a37643b; it passed every sign-off check up to LVS on A and was
stopped in DRC when commit 774b13b fixed the log reset of a waiting start. Run 17 was a whole
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 53eb848, with A and then B: A passed,
and B stopped in its clock tree stage (see below). Run 18 repeated it on commit 3454455, which fixed that
stage; A's final DEF came out byte for byte as in run 17.

Cells by class
--------------

Synthesis of the RTL of 774b13b gives 35,174 standard cells. The flow's cells, by the stage that adds
them and by class (``scripts/cell_classes.py``, which reads the synthesized netlist and each stage's DEF):

==========================  ================  ========  ==============================================
Class                       Run 13 (337078e)  Run 17    Stage in run 17
==========================  ================  ========  ==============================================
setup: rebuffering          +6,000            +5,298    global placement (+5,369), tree repair (+339)
setup: restructured gates   +791              +291      repair after the tree
slew, load and fanout       +1,869            +916      placement (+653), tree (+143), route (+120)
tie cells                   +1,695            +1,695    placement repair, one tie per constant pin
clock tree                  +1,330            +1,345    clock tree
port buffers                +395              +395      clock tree stage
hold buffers                +473              +390      tree (+161), shift (+10), route (+219)
antenna diodes              0                 0
lockup latches              +1                +1        scan stitching
other                       -2,010            -1,658    synthesis buffers and gates that repairs remove
total                       +10,544           +8,673
==========================  ================  ========  ==============================================

The margins that drove classes rather than needs were cut: setup margin 0.3 to 0.15 ns, slew and
capacitance margins 20% to 12%, data slew limit 0.6 to 1.0 ns, and the ECO's hold repair from the tree's
0.1 ns to 0.05 ns on extracted wires. The tie cells are the placement repair's own split of each
constant net into one tie per pin (the SRAM wrappers' constant pins); grouping them was tried and the
repair split them again. The hold margin of the tree's repair (0.1 ns) stays: hold at the fast corner falls
by about 0.05 ns from that repair to sign-off, and a trial with the ECO repairing to 0.1 ns added 1,173
hold buffers for a 0.02 ns miss, which the 0.05 ns ECO margin avoids.

Trials
------

======  ==========================================================  ==============  ===============  ===========
Trial   Change against the one before                               Overflow        Sign-off setup   Flow cells
======  ==========================================================  ==============  ===============  ===========
m1      restart RTL, correlated wires, margins 0.15/12/12, no       29 edges        -0.020 ns,       +8,375
        data slew limit                                                             rst_n unbuffered
c125    m1 with the seed channel at 125 um                          1 edge          not run          n/a
c130    m1 with the seed channel at 130 um                          0, then 1       not run          n/a
p1      channel 125, slew limit 0.8 ns, port nets kept              1, then 2       +0.455 ns        +10,916
p2      channel 130, slew limit 1.0 ns, ECO hold margin 0.05 ns     0, then 0       +0.545 ns        +8,844
u2      p2 with supply nets free and the unit gate hung higher      1, then 1       +0.503 ns        n/a
======  ==========================================================  ==============  ===============  ===========

Overflow counts edges after the first global route and after the route that follows the repairs, where
two figures are given; m1 and c125 counted only the first. m1 missed setup by 0.020 ns at a counter
group's clock gate, through a ``sg13g2_nand4_1`` that drove 95 fF with a 1.7 ns slew, a path that the
flow itself read at least 0.56 ns better; the data slew limit of 1.0 ns cures it. m1 also left ``rst_n``
on logic: the tree repair removed the single buffer that placement had put on it, so ``buffer_ports``
had skipped the port. The port nets are now kept untouched after the tree, supply nets aside (the first
version took in VDD and VSS, so the fill joined no supply, as a whole trial's grid check showed).

Seed channel
------------

With the restart RTL and correlated wire values, m1's 29 overflow edges sat in one column at the east
end of the channel between N1 and N2 (x from 748 to 763 um, y from 1,238 to 1,353 um), horizontal
congestion of up to 3 tracks. Every seed SRAM's 64 read bits and the north port's write data leave the
channel there toward the expander. A taller channel gives that column more horizontal tracks: 125 um
left 1 to 2 edges and 130 um none in p2. Run 16 ended global route with 1 edge one track over at the same
place (capacity 21, usage 22), and run 17 ended with 2 edges there, each one track over; detailed routing
had no violations in either.

Unit gate
---------

With the taller channel the tree builder hung the expander's unit gate from a leaf net, 1.118 ns into a
2.089 ns tree, which fails the project's rule that unit gates take their clock in the first half.
Placing the gate beside the clock root before the tree did nothing, because the tree builder puts gates
back beside their registers. After the tree, a unit gate later than half the insertion delay is now hung
from the net above its driver, with a copy of the driver below it. In run 18 the gate came to 1.175 ns
of 2.150 ns before that step and 1.042 ns of 2.237 ns after it (the project's clock check). In run 17
B's tree stage made the new net under the name that A's netlist already carried and stopped on the
timer's warning; the stage now picks free names.

Run 18
------

For ``xru`` the sign-off command gave::

  SIGNOFF PASS xru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 1413 s
  PASS  mutants      2 of 2 items passed

and the project's checks passed on the same layout::

  pass utilization 42.21% (cells 690091 um2, macros 754327 um2), target 42.0% +- 0.3
  pass clk insertion delay 2.237 ns at 5844 sinks, limit 2.7 ns
  pass unit gate u_expander.u_unit_gate.u_cell at 1.042 ns
  pass log_clk insertion delay 2.144 ns at 243 sinks, limit 2.7 ns
  pass idle standard-cell power 2.503 mW is 7.2% of full load (34.870 mW), limit 15%
  SCAN PASS: 16 chains shift cleanly
  RESET STATE PASS: no control output unknown in 200 cycles
  View check passed; every item is in build/xru/checks/views.rpt
  FIGURE seed_words_met_read 292

===================================  =================  =================
Figure                               Run 13 (337078e)   Run 18 (3454455)
===================================  =================  =================
setup, func, slow corner             +0.829 ns          +0.670 ns
hold, both modes, fast corner        +0.053 ns          +0.039 ns
clk insertion delay, slow            1.955 ns           2.237 ns
overflow at global route             2 edges            2 edges
static IR drop, worst rail           0.29%              0.27%
idle standard-cell power             6.5%               7.2%
cells after synthesis                35,148             35,174
cells on the routed design           45,683             43,847
cell area, routed                    757,053 um2        735,345 um2
DRC, router and kit deck             0 and 0            0 and 0
===================================  =================  =================

For ``xru_b`` the sign-off command gave ``SIGNOFF PASS xru_b: 29 passed`` in the same run, the frozen
check against A's routed database included, and the equivalence checker proved B's routed netlist equal
to A's register by register (EQUIVALENT, strict). Every project check of B passed except the placed
utilization::

  FAIL utilization 48.44% (cells 696080 um2, macros 754327 um2), target 48.0% +- 0.3

B keeps A's repaired cell sizes, and A itself places at 42.21% on the restart RTL, which is 48.24% on
B's core before B's own placement buffers. A trial that placed B without the placer's timing-driven
buffering came to 48.81%, because the repairs after placement then added more, so it was not kept.
B's figures: setup +0.354 ns, hold +0.056 ns, insertion delay 2.275 and 1.884 ns, idle power 6.6%,
IR drop 0.29%, 44,401 cells routed, 54 gcell edges over at global route (57 tracks in all), DRC 0 and 0.

Setup by stage, run 18 (slow corner, functional mode):

===========================================  =========
Stage and source                             Setup
===========================================  =========
placed, correlated wires, ideal clocks       -1.35 ns
global route, flow's estimate                +0.811 ns
routed, flow's own extraction                +0.735 ns
sign-off, extracted parasitics               +0.670 ns
===========================================  =========

The placed figure is the reset tree's recovery path under ideal clocks, before the tree and its repair
exist; the data paths read better.
