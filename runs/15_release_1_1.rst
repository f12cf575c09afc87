Release 1.1: power recovery and run 20
=======================================

Release 1.1 lowers full-load and idle standard-cell power on both steppings, on release 1.0's outlines and
with no port's behaviour changed. The targets were at most 29.7 mW (A) and 29.8 mW (B) at full load, 15%
below release 1.0, and at most 1.86 mW (A) and 1.81 mW (B) in idle, 20% below, measured as before with
``make check-power`` and ``make check-power-b``. The trials were whole flows at 4 threads in copies of the
working tree. Run 20 was one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 9f15951
with both steppings, followed by ``signoff run signoff/xru.toml --release`` and
``signoff run signoff/xru_b.toml --release`` on the same build, each with its own output folder.

Where the power went
--------------------

``make power-split`` was written first. It takes the two windows of ``make check-power``, reads the power of
every instance at the typical corner with the routed parasitics, follows the clock network from both clock
ports through buffers and gates, and groups the result. On release 1.0 (stepping A, the build of bdc19aa,
which repeated run 19's 34.97 and 2.33 mW) it gave:

======================================  ==========  ========  =======
Class                                   Full load   Idle      Cells
======================================  ==========  ========  =======
clock buffers above the gates           1.061 mW    1.061 mW  50
clock buffers behind gates              9.225 mW    0.001 mW  1,197
clock buffers to ungated sinks          0.736 mW    0.736 mW  92
clock gates                             0.472 mW    0.106 mW  102
flops behind gates                      18.047 mW   0.004 mW  6,408
flops on the ungated tree               0.432 mW    0.423 mW  72
logic and repair buffers                4.981 mW    0.004 mW  35,820
all standard cells                      34.954 mW   2.336 mW
======================================  ==========  ========  =======

Full load was mostly flops and the buffers behind the gates. The largest register groups were the slices'
``s2_candidate`` (2.454 mW), accumulator (2.159 mW) and ``s2_observed`` (2.101 mW), then the S3 results
(1.071 mW), the ingress registers and the expander's fill words. The buffers behind the gates were mostly
``sg13g2_buf_8`` (651, 4.59 mW) and ``sg13g2_buf_16`` (149, 2.20 mW), which drive eight registers at most.

Idle was the clock network. Its ungated part, by what it serves:

=============================================  ===========  ==============  =============
Ungated sinks                                  Their flops  Their buffers   In idle
=============================================  ===========  ==============  =============
ingress and command registers                  0.048 mW     0.015 mW        must run
synchronizers                                  0.151 mW     0.178 mW        must run
reset synchronizers                            0.033 mW     0.043 mW        must run
SRAM clock pins (buffers only)                 (macro)      0.161 mW        must run
sequencer state, 21 registers                  0.127 mW     0.281 mW        could stop
record valid bits and unit enables             0.030 mW     0.026 mW        valid bits
map store flags and unit enable                0.030 mW     0.032 mW        valid bits
=============================================  ===========  ==============  =============

The 50 buffers above the gates (1.061 mW) reach all 102 gates and the ungated branches, and 15 of them were
``sg13g2_buf_16`` (0.666 mW). 103 buffers drove one buffer alone, delay chains that balance short branches
against the gated ones, and 0.525 mW of idle ran in them. The chains right above a gate (13 buffers, 0.087
mW) and above the SRAMs' clock pins (21 buffers, 0.124 mW) ran in idle although nothing below them needed
that delay in idle. B's split was the same in kind (2.271 mW idle: 1.064 mW above the gates, 0.669 mW to
ungated sinks).

What was planned against these figures, with the saving expected before trying:

==================================================  =====================================  ==================
Fix                                                 Figure it acts on                      Expected saving
==================================================  =====================================  ==================
failing-beat enables on registers read only for     4.29 mW of flops at full load,         about 2.9 mW full
failing beats (a third of the workload's beats)     clocked on every valid beat
leaf buffers to ``sg13g2_buf_4``                    9.2 mW of buffers behind gates         1 to 2 mW full
delay chains below their gates, and out of the      0.21 mW of chains in idle              0.2 mW idle
SRAMs' clock paths
smaller buffers where the delay allows              1.06 mW above the gates                0.1 to 0.2 mW idle
the sequencer's 21 registers behind change gates    0.41 mW in idle                        0.35 mW idle
==================================================  =====================================  ==================

Trials of the tree
------------------

Each trial rebuilt release 1.0 with one change to the clock tree stage and was judged at global route,
where ``make power-stage`` simulates the stage's own netlist on the workload and reads power with the
router's parasitic estimate. Release 1.0 measured that way gave 34.988 and 2.402 mW.

==================================================  ==========  ========  ==========  ============
Trial at global route, A, release 1.0's RTL         Full load   Idle      Setup       Latest flop
==================================================  ==========  ========  ==========  ============
release 1.0                                         34.988 mW   2.402 mW  +0.224 ns   1.357 ns
no ``sg13g2_buf_16`` in the tree but at the root    35.201 mW   2.205 mW  +0.111 ns   1.661 ns
only ``sg13g2_buf_2`` and ``_4``, root ``_8``       33.128 mW   1.787 mW  +0.064 ns   1.818 ns
chains below gates, SRAM chains removed             34.822 mW   2.204 mW  +0.225 ns   1.402 ns
the same, leaf buffers ``sg13g2_buf_4``             33.648 mW   2.154 mW  +0.300 ns   1.386 ns
the same, smaller buffers within 15 ps              33.468 mW   2.095 mW  +0.225 ns   1.385 ns
the same within 40 ps                               33.080 mW   2.015 mW  +0.257 ns   1.413 ns
the same, with setup repair recovering power        33.407 mW   2.096 mW  +0.226 ns   1.386 ns
  (on the 15 ps trial)
the 40 ps trial, synchronizer chains removed        33.063 mW   2.000 mW  +0.240 ns   1.402 ns
==================================================  ==========  ========  ==========  ============

The latest flop arrival is at the typical corner. A smaller buffer list made the tree builder add levels:
without ``sg13g2_buf_16`` it added 740 buffers and full load rose, and with only the two smallest sizes it
saved most but put the latest arrival 0.46 ns later at the typical corner, about 0.7 ns at the slow one,
which would leave the insertion delay at or past 2.7 ns. The four changes to the tree after it is built
keep the tree builder's structure and were taken. Setup repair's power recovery resized 1,038 cells and
rebuilt 98 cones of logic for 0.06 mW and was left out.

The RTL
-------

The failing-beat enables (``s2_candidate``, the S3 results, the merge register and the pattern and shift
tags) were judged at placement against release 1.0 measured the same way: 39.294 to 31.202 mW at full load
and 2.121 to 1.730 mW in idle, with ideal clocks and no tree, and setup +0.67 ns against +0.66 ns. With the
tree changes of the 15 ps trial the new RTL gave 29.120 and 1.978 mW at global route. A routed build with
the 40 ps trial's tree gave A 28.77 mW and 1.863 mW on ``make check-power``: full load met, idle 3 uW over.

The sequencer's 21 registers without a load enable then went behind two gates whose enable is the change of
their group. The first routed build stopped in ``make check-power``: the netlist's four-state simulation saw
every control output unknown after reset. ``seed_busy_bank`` loaded the schedule word's bank at every edge,
unknown until the first read, and the unknown bit went into the enable. It now loads only with the move into
slot 1, where it is read in the next cycle. The RTL checks (lock, design, bench, coverage and mutants, the
model's self-test, the state, log, seed, refusal and failing-beat probes) and the equivalence of the placed
netlist passed on each RTL. The mutant run still catches 29 of 30 and 18 of 20 with the same three survivors.

==========================================  ============  ============  ============  ============
Trial build, routed                         A full load   A idle        B full load   B idle
==========================================  ============  ============  ============  ============
release 1.0 (bdc19aa)                       34.97 mW      2.333 mW      35.07 mW      2.273 mW
failing-beat enables, tree changes          28.77 mW      1.863 mW      28.77 mW      2.073 mW
and the sequencer's change gates            28.87 mW      1.643 mW      29.27 mW      1.743 mW
==========================================  ============  ============  ============  ============

The last build's sign-off slack and electrical checks on A gave setup +0.328 ns and hold +0.024 ns, and the
clock check gave 2.058 ns (A) and 2.162 ns (B) of insertion delay on ``clk``.

Run 20
------

``make signoff SIGNOFF_ARGS=--record CORES=0-14 THREADS=8`` in a fresh clone of 9f15951 ended with every
check passed (8,335 s). A's and B's final DEF came out byte for byte as in the 8-thread build from which
the hand-off views were committed, and the rebuilt check passed on both. The RTL is that of the freeze commit
5caa9d5. The lock check has no lock folder beside a fresh clone; in the project's checkout
``signoff run signoff/xru.toml --only lock`` passed (3 of 3) on main after this commit, whose locked bench,
model and limits are those of 9f15951.

=========================================  ==========================  ==========================
Check                                      Stepping A (``xru``)        Stepping B (``xru_b``)
=========================================  ==========================  ==========================
sign-off, recorded                         SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
sign-off, ``--release``                    SIGNOFF PASS, 30 passed     SIGNOFF PASS, 31 passed
setup, slow corner, func                   +0.328 ns                   +0.369 ns
hold, fast corner                          +0.024 ns                   +0.082 ns
static IR drop, worst rail                 0.31%                       0.23%
DRC, router and kit deck                   0 and 0                     0 and 0
gcell edges over at global route           2                           3
placed utilization                         42.04%                      47.96%
insertion delay, clk and log_clk           2.058 and 1.884 ns          2.162 and 1.996 ns
latest unit gate                           0.951 ns                    0.902 ns
flops behind gates                         99.2%                       99.2%
cells on the routed design                 43,439                      43,463
B's routed netlist against A's             (reference)                 EQUIVALENT, strict
=========================================  ==========================  ==========================

Power, standard cells, typical corner, ``make check-power`` and ``make check-power-b``:

==============  ===============  ===============  ===============  ===============
Window          A, release 1.0   A, release 1.1   B, release 1.0   B, release 1.1
==============  ===============  ===============  ===============  ===============
full load       34.97 mW         28.87 mW         35.07 mW         29.27 mW
idle            2.333 mW         1.643 mW         2.273 mW         1.743 mW
idle share      6.7%             5.7%             6.5%             6.0%
==============  ===============  ===============  ===============  ===============

Against release 1.0, A's full load fell by 17.4% and its idle by 29.6%, and B's by 16.5% and
23.3%. ``make power-split`` of the same layout of A, by class:

======================================  =====================  =====================
Class, A                                1.0: full, idle        1.1: full, idle
======================================  =====================  =====================
clock buffers above the gates           1.061, 1.061 mW        0.891, 0.891 mW
clock buffers behind gates              9.225, 0.001 mW        6.819, 0.001 mW
clock buffers to ungated sinks          0.736, 0.736 mW        0.342, 0.342 mW
clock gates                             0.472, 0.106 mW        0.533, 0.110 mW
flops behind gates                      18.047, 0.004 mW       15.213, 0.004 mW
flops on the ungated tree               0.432, 0.423 mW        0.291, 0.296 mW
logic and repair buffers                4.981, 0.004 mW        4.819, 0.004 mW
======================================  =====================  =====================

By unit, the slices' flops fell from 9.35 to 7.13 mW, the record builder's from 1.82 to 1.37 mW and the
merge register's from 0.30 to 0.12 mW at full load, and the sequencer's from 0.127 mW to nothing in idle.
``s2_candidate`` fell from 2.454 to 0.927 mW. The ungated flops are now 51: synchronizers, reset
synchronizers, the valid and ready bits and the unit enables.

The worst setup path of A is the combinational path from ``cap_first`` through the refusal gate to
``cap_ready``, with both west budgets applied (sign-off's ``setup.rpt`` of the slow corner):

::

  Startpoint: cap_first (input port clocked by clk)
  Endpoint: cap_ready (output port clocked by clk)
                              2.9000    4.8877 ^ input external delay
     3   18.7091    0.0360    0.1156    5.0276 ^ input9991/X (sg13g2_buf_8)
     1    6.2745    0.0513    0.0703    5.0979 v remap9712/Y (sg13g2_nand2_2)
     1    3.1440    0.0816    0.1086    5.2065 ^ remap9714/Y (sg13g2_a21oi_1)
     1    3.5110    0.0387    0.0642    5.2707 v rebuffer5891/Y (sg13g2_inv_1)
     1   22.1389    0.1336    0.4177    5.6884 v output10204/X (sg13g2_dlygate4sd2_1)
                             -2.9000    6.0177   output external delay
                                        0.3282   slack (MET)

The path from ``cap_valid`` to the admission register, run 19's worst, has +0.442 ns. The worst hold path
is a west input into the S0 register at the fast corner (``cap_resp[46]`` to ``u_ingress.s0_resp[46]``,
+0.024 ns). B's worst setup path is the same, at +0.369 ns, and its worst hold path is a drain word into the observability ring's SRAM (``g_slice[1].u_slice.drain_word[20]`` to ``u_obs_store.g_ring[0]``, +0.082 ns).

The first release run of B was started while the recorded run was still signing off B, so it compared
B's figures with run 19's lines of ``runs/signoff.csv`` and failed the record check on ``power_mw``
(37.443 against 43.193). It was run again after the recorded run had renewed the file. The second gave SIGNOFF PASS with 31 passed, the record check included.

The sign-off command's check of the synthesized netlist against the RTL passed on both steppings with a
note that 24 of its 20,604 compare points, the bits of the slices' ``s3_count``, rest on 20,000 random
cycles rather than a proof. The equivalence checker proves the placed netlist equal to the RTL in CI. The
stricter antenna deck was not run, as in run 19. The kit's DRC deck took 3,403 s on A in the recorded run,
beside the release runs.

Build products of run 20, not committed:

==========================================  ===================  ============  ================================================================
File                                        make target          Bytes         SHA-256
==========================================  ===================  ============  ================================================================
build/xru/final.def                         make final             59,090,074  999dba34fd8b73d8de756ed1a31302dad35dd3d9299279d279460530be14d187
build/xru/xru.gds                           make gds               59,614,132  a553dec064e641c6de57073f7ba62063fa895ed5b3f4ee0c669f1d50296e928e
build/xru/views/xru.v                       make views              5,515,463  cb0497ab0628f25b125735f8e62eeb8ea5197bd6ce6bd80c4a45710588f946ec
build/xru/views/xru_max.spef                make views             65,042,439  1bbf0f6b5a9f212c7777efb757da602808230fba0d47cc4b1a2b80d13fb52771
build/xru/views/xru_nom.spef                make views             65,042,438  f56b51a4e03cae75c4f39c155a9b7426fdb8ead0857c2e0d3c156abe6f86cd36
build/xru/views/xru_min.spef                make views             65,042,441  46fd3cf8395e6ea8678bdb9523c04c9c1ed4473d64dec0b04e9dbbe3a569162e
build/xru_b/final.def                       make b                 56,388,448  e94020c23ed6d2a125341b416837d67784e7b843e5cafd791ca7852572f23cbd
build/xru_b/xru.gds                         make b                 57,469,484  4ed6f5bbcc7514b145992ac3b631f022765147bbd06688841c32b941a92bc1ac
build/xru_b/views/xru.v                     make b-views            5,554,700  55cf05c6af66d18e292e8b72cc307da2602ce6cc705d218a0841050890fd8ee0
build/xru_b/views/xru_max.spef              make b-views           65,826,779  1835d9d89642520c180658259497ede3f10d88a768355752f7c56ecfbd4956e5
build/xru_b/views/xru_nom.spef              make b-views           65,826,782  4abdf483f06d7e45672f6f97bcf265488c19313199e353e8e82b1de91c120841
build/xru_b/views/xru_min.spef              make b-views           65,826,786  d888bc8cf7e944693569318318ddd6a67f4c9dadb2438ac8ef0c84aeee676057
==========================================  ===================  ============  ================================================================

The routed layouts without fill, A and B:

.. image:: xru_routed.png
   :width: 360

.. image:: xru_b_routed.png
   :width: 315
