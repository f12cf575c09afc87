Runs
====

Each row is one layout of stepping A. Setup is the worst slack at the slow corner and hold the worst at
the fast corner, both from sign-off where the source says so and from the flow's own extraction
otherwise. Overflow counts the global router's gcell edges over their adjusted capacity (every one of
them still had free tracks), and run 7 kept no such figure. DRC counts the router's markers and, in
whole runs, the kit's deck as well. Area is standard-cell area on the routed design. The stage scripts
were not committed yet in runs 1 to 10, so the paragraph below the table names the commit of each
row's RTL, and the last column names the record that describes its scripts.

===  =====================  =========  =========  =========  ========  =========  ===========  ================================
Run  Stage reached          Setup      TNS        Hold       Overflow  DRC        Cell area    Record
===  =====================  =========  =========  =========  ========  =========  ===========  ================================
1    detailed route (flow)  -1.186 ns  -5.654 ns  +0.034 ns  8 edges   0          n/a          01_wire_estimates.rst
2    global route (trials)  n/a        n/a        n/a        133 to 8  n/a        n/a          02_route_overflow.rst
3    final, quick sign-off  -0.138 ns  -0.301 ns  +0.030 ns  8 edges   0          n/a          03_signoff_extraction_margin.rst
4    final, quick sign-off  -0.075 ns  -0.111 ns  +0.036 ns  16 edges  0          n/a          03_signoff_extraction_margin.rst
5    final, quick sign-off  +0.909 ns  0          +0.056 ns  16 edges  0          n/a          03_signoff_extraction_margin.rst
6    whole sign-off run     +0.697 ns  0          -0.030 ns  57 edges  0 and 0    893,070 um2  04_shift_hold.rst
7    whole sign-off run     +0.626 ns  0          +0.024 ns  n/a       stale GDS  889,736 um2  05_stale_views.rst
8    final, quick sign-off  +0.731 ns  0          +0.024 ns  39 edges  0          n/a          06_recorded_run.rst
9    whole run, recorded    +0.731 ns  0          +0.024 ns  39 edges  0 and 0    753,484 um2  06_recorded_run.rst
10   global route (trial)   +0.932 ns  0          +0.100 ns  3 edges   0          n/a          07_outline_and_overflow.rst
11   whole run, new clone   +0.731 ns  0          +0.024 ns  39 edges  0 and 0    753,484 um2  09_release_run.rst
12   whole run, new clone   +0.854 ns  0          +0.042 ns  3 edges   0 and 0    760,219 um2  10_release_fixed_outline.rst
13   whole run, new clone   +0.829 ns  0          +0.053 ns  2 edges   0 and 0    757,053 um2  11_unit_gates.rst
14   views, read back       +0.921 ns  0          +0.054 ns  2 edges   0          n/a          12_hand_off_views.rst
15   final, quick sign-off  -0.020 to  0          +0.022 to  29 to 0   0          n/a          13_closure_of_a.rst
     (trials)               +0.545 ns             +0.111 ns                                                             
16   whole run, stopped     +0.503 ns  0          +0.038 ns  1 edge    not run    n/a          13_closure_of_a.rst
17   whole run, new clone   +0.670 ns  0          +0.039 ns  2 edges   0 and 0    735,345 um2  13_closure_of_a.rst
18   whole run, new clone   +0.670 ns  0          +0.039 ns  2 edges   0 and 0    735,345 um2  13_closure_of_a.rst
19   release, new clone     +0.363 ns  0          +0.042 ns  0 edges   0 and 0    734,462 um2  14_release_1_0.rst
20t  global route (trials)  +0.064 to  0          n/a        0 to 2    n/a        n/a          15_release_1_1.rst
                            +0.300 ns
20   release, new clone     +0.328 ns  0          +0.024 ns  2 edges   0 and 0    724,797 um2  15_release_1_1.rst
21t  ECO stage (trials)     +0.157 to  0          +0.064 to  1 to 2    n/a        n/a          16_release_1_2.rst
                            +0.162 ns             +0.076 ns
21   release, new clone     +0.355 ns  0          +0.049 ns  2 edges   0 and 0    728,772 um2  16_release_1_2.rst
22t  global route (trials)  +0.175 to  0          +0.100 ns  1 (last)  n/a        n/a          17_release_1_3.rst
                            +0.191 ns
22   release, new clone     +0.361 ns  0          +0.048 ns  3 edges   0 and 0    728,362 um2  17_release_1_3.rst
23t  ECO stage (trials)     +0.199 ns  0          +0.072 ns  n/a       0          n/a          18_release_1_4.rst
23   ECO 1, new clone       +0.361 ns  0          +0.048 ns  n/a       0 and 0    728,362 um2  18_release_1_4.rst
===  =====================  =========  =========  =========  ========  =========  ===========  ================================

Runs 1 to 5 used the RTL of the first synthesis (40,980 cells, before commit 334f182), runs 6 and 7 RTL
between 334f182 and bbfadbe (about 42,200 cells, 512 chains), and runs 8 and 9 the RTL of 1c08ec4
(35,139 cells, 384 chains). The hold miss
of run 6 was in scan shift, and the DRC of run 7 failed only because its GDS was older than its database.
Run 9 failed IR drop alone, on supply sources printed for the larger outline, and passed it once they
were printed again (0.09%).

Runs 11 to 13 were whole runs of ``make signoff`` from fresh clones of commits 50d0050, fccf6ca and 337078e, in
which every stage script was committed. Run 10 was a trial at global route with 6 threads, rebuilt with 8
threads as run 12. The sign-off command passed both whole runs; in run 12 one item of the project's own
clock check failed (the expander's unit gate, 8 ps past half the insertion delay). Run 13, on commit
337078e, passed the sign-off command and every project check. Run 14 built the hand-off views in a fresh
clone of afb744a on one thread and read them back, without the sign-off command, so its slack is the
flow's own.

Runs 15 to 18 closed A after the restart change (``13_closure_of_a.rst``). Run 15 was a set of trials on the
restart RTL before it was committed, each judged by sign-off's slack and electrical checks; the ranges
in its row run over the trials. Run 16, on commit a37643b, passed every sign-off check of A up to LVS and
was stopped in DRC when commit 774b13b changed the RTL. Run 17, on 53eb848, passed A and stopped in B's
clock tree stage. Run 18, on 3454455, rebuilt A byte for byte as run 17 and passed A's sign-off and every
project check.

Run 19 is release 1.0 (``14_release_1_0.rst``). Row 20t is the set of trials of release 1.1, each a whole flow at 4 threads in a copy of the working tree, judged at global route by slack, overflow and the power of the stage's own netlist, and the ranges in its row run over them. Run 20, on commit 9f15951, is release 1.1: one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with both steppings and then the sign-off command's release runs (``15_release_1_1.rst``). Its worst setup path is the combinational path from ``cap_first`` to ``cap_ready``, where run 19's was ``cap_valid`` to the admission register, and its worst hold path is a west input into the S0 register.

Setup by stage for run 18, at the slow corner in functional mode, so that the stages can be compared:

================================================  =========
Stage and source                                  Setup
================================================  =========
placed, correlated wire values, ideal clocks      -1.35 ns
global route, the flow's estimate                 +0.811 ns
routed, the flow's own extraction                 +0.735 ns
sign-off, extracted parasitics                    +0.670 ns
================================================  =========

The placed figure is the path from ``cap_valid`` to the admission register before any setup repair, not the reset tree as this table first said. Run 19 repairs setup at placement too and changed the RTL, so its figures are not comparable row by row:

================================================  =========
Stage and source, run 19                          Setup
================================================  =========
placed, correlated wire values, ideal clocks      +0.66 ns
global route, the flow's estimate                 +0.224 ns
routed, the flow's own extraction                 +0.237 ns
sign-off, extracted parasitics                    +0.363 ns
================================================  =========

In run 19 the worst routed paths are the west port's, from ``cap_valid`` and ``cap_first``, whose margin the tree's latency at the ports' reference register takes. Run 19 is the release run of commit bdc19aa (``14_release_1_0.rst``): ``make signoff SIGNOFF_ARGS=--record`` with both steppings, then the sign-off command's release runs.

The routed layout of run 18, without its fill cells:

.. image:: xru_routed.png

Stepping B
----------

Stepping B is laid out on A's routed netlist, and its runs are counted apart (``12_stepping_b.rst``).

===  =====================  =========  =========  =========  ========  =========  ===========
Run  Stage reached          Setup      TNS        Hold       Overflow  DRC        Cell area
===  =====================  =========  =========  =========  ========  =========  ===========
B1   final, quick sign-off  +0.378 ns  0          +0.025 ns  9 edges   0          n/a
B2   final, quick sign-off  +0.818 ns  0          +0.023 ns  1 edge    0          n/a
B3   whole sign-off run     +0.818 ns  0          +0.023 ns  1 edge    0 and 0    763,211 um2
B4   whole run, run 18      +0.354 ns  0          +0.056 ns  54 edges  0 and 0    738,033 um2
B5   release run, run 19    +0.285 ns  0          +0.024 ns  0 edges   0 and 0    732,635 um2
B6   release run, run 20    +0.369 ns  0          +0.082 ns  3 edges   0 and 0    723,724 um2
B7   release run, run 21    +0.341 ns  0          +0.062 ns  2 edges   0 and 0    730,653 um2
B8   release run, run 22    +0.362 ns  0          +0.037 ns  3 edges   0 and 0    736,461 um2
B9   ECO 1, run 23          +0.362 ns  0          +0.037 ns  n/a       0 and 0    736,461 um2
===  =====================  =========  =========  =========  ========  =========  ===========

B1 started from A's stitched database and failed the frozen check against A's logic. B2 and B3 start
from A's routed database, and B3 is the whole sign-off run of B2's layout, which passed. B4 is B's part of
run 18, on A's layout after the restart change: sign-off passed, and B's floorplan check failed on
utilization alone (48.44%).

B5 is B's part of run 19, on 4,286 sites and without the rail stacks beside the pin window. B6 is B's part of run 20, on the same outline, with the RTL and clock tree stage of release 1.1. Row 21t holds the three plans of the spare pool on A (whole flows from run 20's stitched placement), and 21 and B7 are run 21, with the pool; their cell area includes the pool's 5,913 um2. Row 22t holds the trials of the clk trunk on A at global route, from run 21's placed database, and 22 and B8 are run 22, release 1.3, with the planned trunk. Row 23t holds the trials of ECO 1 on A, the metal-only stage on copies of run 22's routed database with the flow's own extraction after it, and 23 and B9 are the ECO layouts of run 23, release 1.4, signed off against run 22's layouts, which run 23 rebuilt bit for bit. An ECO routes only the nets that it touches and has no global route of the whole design, so its rows give no overflow; their cell area is the base's, since no cell was added or changed.

150 MHz grade
-------------

The grade of release 1.5 is laid out anew on B's outline from its own synthesis, and its runs are counted
apart (``19_release_1_5.rst``). Setup is at the slow corner and hold the worst of both corners, from the
sign-off command where the row says so and from the flow's own extraction otherwise.

===  ============================  =========  =========  =========  ========  ================  ===========
Run  Stage reached                 Setup      TNS        Hold       Overflow  DRC               Cell area
===  ============================  =========  =========  =========  ========  ================  ===========
G1   whole sign-off run            +0.188 ns  0          +0.071 ns  1 edge    0 and 0           730,330 um2
G2   final (flow)                  +0.215 ns  0          +0.080 ns  0 edges   0                 n/a
G3   final (flow)                  +0.212 ns  0          +0.073 ns  0 edges   0                 n/a
G4   final (flow)                  +0.142 ns  0          +0.082 ns  1 edge    560 at keep-outs  n/a
G5   sign-off up to antenna        +0.209 ns  0          n/a        n/a       327 at keep-outs  n/a
G6   sign-off up to clocks         +0.216 ns  0          +0.078 ns  0 edges   0                 n/a
G7   whole sign-off run            +0.343 ns  0          +0.068 ns  0 edges   0 and 0           731,250 um2
24   whole run, stopped            +0.343 ns  0          +0.068 ns  0 edges   not reached       731,250 um2
25   whole run, recorded           +0.343 ns  0          +0.068 ns  0 edges   0 and 0           731,250 um2
===  ============================  =========  =========  =========  ========  ================  ===========

G1 failed the trunk's region skew (0.313 ns), G2 the idle power limit (1.838 mW), G3 the spare pin survey (26
pins not reachable), G4 and G5 left routing markers of the spares' tie nets against the keep-outs and G5 86
antenna faults, and G6 sign-off's clock slew at one register (235.8 ps at the typical corner). G7 passed
every check but ``record``, which needs a recorded run. Run 24 rebuilt it with the same final DEF, but was
stopped after the kernel killed one of its five sign-off runs for memory (its figures are G7's flow figures),
and run 25 rebuilt it again.

Release 1.6
-----------

The layouts of release 1.6 are new runs from the mended RTL with ECO 1's patch, of all three configurations
(``20_release_1_6.rst``). Setup is at the slow corner and hold the worst of both corners, from the flow's own
extraction in the M rows and from sign-off in runs 27 and 28; A's figures unless the row names another layout.

===  ============================  =========  =========  =========  ========  ================  ===========
Run  Stage reached                 Setup      TNS        Hold       Overflow  DRC               Cell area
===  ============================  =========  =========  =========  ========  ================  ===========
M1   final (flow)                  +0.287 ns  0          +0.085 ns  n/a       0                 n/a
M2   final (flow), grade           -0.113 ns  -0.201 ns  +0.106 ns  n/a       0                 n/a
M3   final (flow)                  +0.198 ns  0          +0.068 ns  n/a       0                 n/a
M5   final (flow)                  +0.300 ns  0          +0.087 ns  n/a       0                 n/a
M6   final (flow)                  +0.298 ns  0          +0.086 ns  n/a       0                 n/a
M9   final (flow)                  +0.294 ns  0          +0.091 ns  n/a       0                 n/a
M10  final (flow)                  +0.326 ns  0          +0.081 ns  n/a       0                 n/a
M11  final (flow), grade           +0.227 ns  0          +0.067 ns  n/a       0                 n/a
26   whole run, stopped            n/a        n/a        n/a        n/a       not reached       n/a
27   whole run, recorded, A        +0.235 ns  0          +0.077 ns  n/a       0 and 9           726,610 um2
27   the same, B                   +0.338 ns  0          +0.072 ns  n/a       0 and 0           n/a
27   the same, grade               -0.013 ns  -0.013 ns  +0.082 ns  n/a       0 and 0           n/a
28   grade's part, not finished    +0.093 ns  0          +0.082 ns  n/a       not reached       n/a
===  ============================  =========  =========  =========  ========  ================  ===========

M4, M7 and M8 were judged on the trunk check and on placement alone. The overflow of the global route was not
collected in these runs.

Release 1.7
-----------

Release 1.7 mends stepping A's fill at B's edge (``21_release_1_7.rst``). Run 29 is a recorded ``make signoff``
of commit c59301c in a fresh clone, with figures from sign-off, and the 29r rows are the release runs of commit
f2816af on run 29's build, whose DRC leaves out the kit deck's extra rules.

===  ============================  =========  =========  =========  ========  ================  ===========
Run  Stage reached                 Setup      TNS        Hold       Overflow  DRC               Cell area
===  ============================  =========  =========  =========  ========  ================  ===========
29   whole run, recorded, A        +0.235 ns  0          +0.077 ns  n/a       0 and 0           726,613 um2
29   the same, B                   +0.338 ns  0          +0.072 ns  n/a       0 and 0           726,078 um2
29   the same, grade               +0.093 ns  0          +0.082 ns  n/a       0 and 0           734,928 um2
29r  release run, A                +0.235 ns  0          +0.077 ns  n/a       0 (no extra)      726,613 um2
29r  release run, B                +0.338 ns  0          +0.072 ns  n/a       0 (no extra)      726,078 um2
29r  release run, grade            +0.093 ns  0          +0.082 ns  n/a       0 (no extra)      734,928 um2
===  ============================  =========  =========  =========  ========  ================  ===========

The overflow of the global route was not collected in these runs.

Release 1.8
-----------

Release 1.8 mends the log FIFO's core side at a core reset (``22_release_1_8.rst``). Runs 30 and 31 are recorded
``make signoff`` runs of commits e3601ec and b5cd1c6 in fresh clones, and run 32 the build of commit 98ba3f4 in
a fresh clone with B's part of it. The 32r rows are the release runs of commit f935e7f, A's and the grade's on
run 31's build and B's on run 32's. Figures are from sign-off.

===  ============================  =========  =========  =========  ========  ================  ===========
Run  Stage reached                 Setup      TNS        Hold       Overflow  DRC               Cell area
===  ============================  =========  =========  =========  ========  ================  ===========
30   whole run, stopped, A         +0.406 ns  0          +0.051 ns  n/a       0 and 0           726,586 um2
30   the same, B                   +0.243 ns  0          +0.065 ns  n/a       0 and 0           731,749 um2
30   the same, grade               +0.216 ns  0          +0.055 ns  n/a       0 and 0           731,677 um2
31   whole run, recorded, A        +0.337 ns  0          +0.030 ns  n/a       0 and 0           728,385 um2
31   the same, B, stopped          -0.006 ns  -0.006 ns  n/a        n/a       not reached       n/a
31   the same, grade               +0.216 ns  0          +0.055 ns  n/a       0 and 0           731,677 um2
32   B's part, recorded            +0.185 ns  0          +0.076 ns  n/a       0 and 0           728,278 um2
32r  release run, A                +0.337 ns  0          +0.030 ns  n/a       0 (no extra)      728,385 um2
32r  release run, B                +0.185 ns  0          +0.076 ns  n/a       0 (no extra)      728,278 um2
32r  release run, grade            +0.216 ns  0          +0.055 ns  n/a       0 (no extra)      731,677 um2
===  ============================  =========  =========  =========  ========  ================  ===========

Run 30 failed A's clocks check and, for want of ``HOME``, every LVS; run 31's B part was stopped after its
slack check. The overflow of the global route was not collected in these runs.
