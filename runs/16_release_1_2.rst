Release 1.2: spare cells and run 21
===================================

Release 1.2 adds a pool of spare cells to the base layers of both steppings, so that the next release can
be a change of metal and vias alone on this release's routed layouts. Every target of the requirements and
release 1.1's power figures had to hold, with the RTL frozen at 5caa9d5 and both outlines unchanged. The
trials were whole flows at 8 threads in copies of the working tree that started from run 20's stitched
placement, so global placement stayed release 1.1's until the pool went in. Run 21 was one
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit fa552a6 with both steppings. Its last
check failed and was mended in commit 1aca3f5 (below), which was checked out in the same clone, and then
``signoff run signoff/xru.toml --release`` and ``signoff run signoff/xru_b.toml --release`` ran on the same
build, each with its own output folder, after the recorded run had finished.

The pool
--------

A new stage of A's flow, ``flow/spares.tcl``, runs after scan stitching and before detailed placement. It
places every cell that ``flow/spare_pool.tcl`` lists at its planned place, fixed, ties each input low through
a tie cell of its group and marks the logic spares and tie nets so that no repair touches them. Legalization
then places the other cells around the pool. B's outline stage keeps the pool where A placed it. The mix
(one of each logic kind a group, and a flop, clock gate, leaf buffer and ``sg13g2_buf_8`` in the clock
groups) and the way the places are chosen are in the specification under "Spare cells".

The pool went through three plans:

==========  ======  =============  ==========  ====================================================
Plan        Groups  Clock groups   Area        Outcome
==========  ======  =============  ==========  ====================================================
first       40      12             6,539 um²   candidates every 30 um; placed, routed and signed off in part (below)
second      34      11             5,670 um²   candidates every 20 um; first release candidate, stopped
third       36      11             5,913 um²   reach measured on the core alone; released
==========  ======  =============  ==========  ====================================================

The first plan placed a group inside the pin window beside N3, which is a placement blockage, and
legalization stopped (DPL-0033, "13 of them are fixed and lie under a placement blockage"). The plan now
reads the layout's blockages. B's outline stage then stopped in the grid stage (PDN-0008, the log SRAM's
halo over three rows), because ``cut_rows`` leaves a row whole when a placed cell stands in it; the pool is
now unplaced while B's rows are cut and fixed again after.

A's own cells in the strip that B gives up were the hard case. Run 20's global placement put 236 cells of
the log FIFO there, out to the port buffers 2 um from the east pins. B's edge has no rows above the log
SRAM's halo, at y = 939.67 um, so a port buffer at (2,348, 962) um is at least 306 um from any place that B
keeps, and no group can bring all ten logic kinds within 300 um of it. A placement blockage now keeps A's
cells within 150 um of B's edge, and the spare stage moves the 236 cells to that line before legalization.

The second plan was measured on a grid that covered the whole die. A path could then pass the west-edge
SRAMs in the 10 um margin outside their halos, where no route can run, and the plan leaned on it: measured on
the core, its pool left a cell at the west end of the middle band, under schedule 0, 672 um from a spare flop
(``rebuffer2021`` at (20.6, 939.3) um). The release candidate built on it (061dd9d) was stopped 5 minutes
into its run, the reach grid was put on the core, and the third plan placed 36 groups.

Judged at placement and global route
------------------------------------

Each plan's trial against run 20 (release 1.1), setup at the slow corner and hold at the fast one, from the
flow's own reports: placed setup in ns with ideal clocks, global route after its repairs, and the ECO stage on
extracted wires.

===========  ======  ==========  ==========  ========  ===========  ==========
Layout       Placed  GR setup    GR hold     Overflow  ECO setup    ECO hold
===========  ======  ==========  ==========  ========  ===========  ==========
A, run 20    0.62    +0.133 ns   +0.101 ns   2 edges   +0.148 ns    +0.058 ns
A, first     0.63    +0.150 ns   +0.100 ns   1 edge    +0.157 ns    +0.073 ns
A, second    0.61    +0.154 ns   +0.101 ns   2 edges   +0.162 ns    +0.064 ns
A, third     0.60    +0.159 ns   +0.100 ns   2 edges   +0.162 ns    +0.076 ns
B, run 20    0.59    +0.163 ns   +0.101 ns   3 edges   +0.176 ns    +0.079 ns
B, first     0.57    +0.140 ns   +0.100 ns   1 edge    +0.157 ns    +0.062 ns
B, second    0.40    +0.167 ns   +0.100 ns   1 edge    +0.178 ns    +0.087 ns
B, third     0.59    +0.131 ns   +0.100 ns   2 edges   +0.138 ns    +0.084 ns
===========  ======  ==========  ==========  ========  ===========  ==========

No plan cost timing or routing room. Sign-off's structure, placement, crossings, equivalence, electrical,
slack, rtl, gatesim, constrained and clocks checks were run on the first plan's layout of A and passed
(setup +0.193 ns, hold +0.054 ns). The second plan's layout of A showed one weakness: the tree builder hung
the expander's unit gate 12 ps past half the insertion delay, the tree stage hung it one level up with a
buffer below it, and the expander's registers became the latest sinks at 2.341 ns against 2.058 ns in
run 20, with the unit gate 12 ps inside the clock check's bound. The third plan's tree needed no such move
(2.232 ns, the expander's gate at 0.906 ns).

Run 21
------

The recorded run took 121 minutes on 15 cores, with CI (19 of 19 in 688 s) on a second clone beside it.

==========================================  ==========================  ==========================
Figure                                      A, release 1.1 / 1.2        B, release 1.1 / 1.2
==========================================  ==========================  ==========================
sign-off, recorded                          SIGNOFF PASS / PASS (29)    SIGNOFF PASS / PASS (30)
setup, slow corner                          +0.328 / +0.355 ns          +0.369 / +0.341 ns
hold, fast corner                           +0.024 / +0.049 ns          +0.082 / +0.062 ns
insertion delay, clk and log_clk            2.058, 1.884 / 2.232,       2.162, 1.996 / 2.637,
                                            1.934 ns                    1.907 ns
flops behind gates                          99.2% / 99.0% (99.2%        99.2% / 99.0% (99.2%)
                                            without the spares)
full load, typical                          28.87 / 28.87 mW            29.27 / 29.17 mW
idle, typical                               1.643 / 1.683 mW            1.743 / 1.863 mW
static IR drop, worst rail                  0.31% / 0.24%               0.23% / 0.24%
utilization placed, with the pool           42.04% / 42.21%             47.96% / 48.19%
routed cells, spares included               43,439 / 43,808             43,463 / 44,125
gcell edges over at global route            2 / 2                       3 / 2
DRC, router and kit deck                    0 and 0 / 0 and 0           0 and 0 / 0 and 0
==========================================  ==========================  ==========================

Coverage (100.0% of lines, 99.7% of branches) and mutants (29 of 30, 18 of 20 in control, the same three
survivors) are as in run 20, since the RTL and bench did not change. The worst paths moved. A's setup is
still the combinational path from ``cap_first`` to ``cap_ready`` (+0.355 ns). A's hold is now the record
queue into the log SRAM (``u_record.g_entry[0].entry[30]`` to ``u_log_fifo.u_memory.u_macro``, +0.049 ns in
both modes), where run 20's was ``cap_resp[46]`` into ``s0_resp``. B's setup is ``cap_valid`` to
``u_ingress.admission_open`` (+0.341 ns) and its hold ``cap_xmask[53]`` to ``u_ingress.s0_xmask[53]``
(+0.062 ns).

The pool's own checks on the release build:

==========================================  ==========================  ==========================
Check                                       A                           B
==========================================  ==========================  ==========================
spares at their planned places and cells    523 of 523                  523 of 523
worst reach, logic kinds (300 um)           273.4 to 279.6 um           275.0 to 279.8 um
worst reach, clock kinds (600 um)           560.0 to 560.1 um           559.9 to 560.1 um
without groups band1 and channel1           fails, 381.7 and 970.0 um   (A only)
B's list against A's                        (B only)                    523 agree; fails with one
                                                                        spare moved, one missing
tree stage, spares left alone               11 gates, 22 buffers        11 gates, 22 buffers
clock check                                 11 spare flops, 11 gates    11 spare flops, 11 gates
view check, endpoints on spares             0 of 523                    0 of 523
power split, spare class                    523 cells, 0.000 mW         523 cells, 0.000 mW
==========================================  ==========================  ==========================

The pool check was also seen to fail on a plan with one cell changed (``sg13g2_nand2_2`` for
``spare_band3_nand2_0``, then in the second plan). Layout pictures with the groups marked, red for logic
groups and yellow for groups with the clock kinds, on the cell rows in white:

.. image:: xru_spares.png
   :width: 480

.. image:: xru_b_spares.png
   :width: 420

The final DEFs of run 21 have the SHA-256 sums ``d1ea030d...9308138`` (A) and ``8e3a95d7...698ee9fc2``
(B), in full in the integration notes. They equal those of the build that wrote the committed views
(146f043, rebuilt from the floorplan) and of the third plan's trial, which started from run 20's stitched
placement, all at 8 threads. ``make build/xru/final.def build/xru_b/final.def`` on the release commit
rebuilds them.

B's idle power
--------------

``make check-power-b`` gave 1.863 mW in idle, above release 1.1's 1.81 mW, and 29.17 mW at full load.
``make power-split-b`` was read before anything was changed:

======================================  =====================  =====================
Class, B                                1.1 (run 20)           1.2 (run 21)
======================================  =====================  =====================
clock buffers above the gates           0.960 mW, 51           1.087 mW, 53
clock buffers behind gates (full)       7.168 mW, 1,279        6.948 mW, 1,226
clock buffers to ungated sinks          0.366 mW, 34           0.359 mW, 37
clock gates (idle)                      0.110 mW               0.110 mW
flops on the ungated tree               0.296 mW               0.296 mW
spare cells                             (none)                 0.000 mW, 523
======================================  =====================  =====================

The rise is above the gates: 28 ``sg13g2_buf_8`` there against 16 in run 20. The root now feeds a single
``sg13g2_buf_4`` at (932, 850) um, which drives a ``sg13g2_buf_16`` at the foot of the pin window,
(910, 964) um, and that buffer serves the seed channel's branch and both halves of the middle band, so the
trunk to the band's west half climbs to the window and comes back down. In run 20 the first buffer above
the root was a ``sg13g2_buf_16`` in the band at (1,061, 680) um with four branches. The registers' arrival
rose by about 0.3 ns (tree latency 1.90 to 2.25 ns against 1.62 to 1.94 ns), and the expander's unit gate
came late, so the tree stage hung it one level up with a buffer below it, which brings ``clk``'s insertion
delay to 2.637 ns. The tree builder chose this trunk for B's placement around the pool; nothing in the pool
is on the clock. The second plan's layout gave B 1.723 mW, but its reach was wrong, and placing the pool
again until the tree builder chose a better trunk would be a blind draw, so the miss stands, in
``signoff/pending``.

B's equivalence proof
---------------------

The last check of ``make signoff``, the equivalence checker's proof of B's routed netlist against A's,
ended without an answer::

  Verdict: INCONCLUSIVE (exit 2): golden-only-sink-cell box ANTENNA_1 of type cell:sg13g2_antennanp has no partner

A's antenna repair placed one diode in run 21 (none in run 20), and B's outline stage removes A's diodes.
Commit 1aca3f5 takes every antenna diode out of both netlists before the proof (37 from A's, 36 from B's,
the spare diodes included) and stops if an instance escapes the filter. On run 21's build at 1aca3f5 the
proof gave EQUIVALENT (exit 0, strict, register by register) and the faulty candidate NOT-EQUIVALENT
(exit 1), and no stage was rebuilt: the final DEFs kept their sums. The sign-off command's own
equivalence of B against A had passed in the recorded run.

Release runs
------------

On run 21's build at 1aca3f5, each with its own output folder (``build/release-xru`` and
``build/release-xru_b``), side by side after the recorded run:

::

  SIGNOFF PASS xru: 30 passed; not applicable: lock, frozen, levels, faults
  SIGNOFF PASS xru_b: 31 passed; not applicable: lock, levels, faults

They took 21 and 19 minutes. The record check compared each with the lines of ``runs/signoff.csv`` that
run 21 had renewed. ``signoff run signoff/xru.toml --only lock`` in the project's checkout passed
(3 of 3).

Not run: the strict antenna deck copy. No whole ``make signoff`` of 1aca3f5 itself.
