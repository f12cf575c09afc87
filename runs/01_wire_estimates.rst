Wire estimates after the clock tree
===================================

The first pass through the new stages took the placed design of commit da00b20 through the clock tree,
repair, global route and detailed route. Placement-based and global-route timing looked comfortable, and
the first extraction after detailed routing did not.

========================  ============  ============  =============
Stage                     Setup (slow)  Hold (fast)   Source
========================  ============  ============  =============
clock_repair              +0.473 ns     +0.100 ns     estimate
global_route              +0.476 ns     +0.100 ns     estimate
detail_route              -1.186 ns     +0.034 ns     extraction
========================  ============  ============  =============

The worst paths start at the fail and X vectors and at the command index counter, and every one of them
shows a small cell driving a net of over 0.2 pF with a slew near 1.4 ns::

  u_cmd.index[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   cap 0.23  slew 1.44  delay 1.37
  _37710_/Y (sg13g2_inv_1)                        cap 0.23  slew 1.39  delay 1.81
  _38034_/Y (sg13g2_inv_1)                        cap 0.21  slew 1.44  delay 1.75

The estimates came from ``set_wire_rc -layers``, which takes resistance and capacitance from the
technology LEF. For Metal2 that gives about 0.09 fF/um, while the extraction rules give about 0.17 fF/um,
so every repair before routing saw half the real load and left these drivers alone.

We now load the flow platform's correlated layer values (its ``setRC.tcl``) in every stage from the clock
tree on. With them the tree came out 0.4 ns longer, the repairs sized the long nets, and the routed design
extracted at +0.386 ns of setup and +0.052 ns of hold.

The placement stages before the tree still use the LEF values, so their reported slack is optimistic.
