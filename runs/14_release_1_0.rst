Release 1.0: B's outline, the seed channel, refused starts and run 19
=====================================================================

The trials below were whole flows at 4 or 8 threads in copies of the working tree, judged at global
route. A's figures at global route came out the same at 4 and 8 threads. Run 19 was one
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit bdc19aa with both steppings, followed by
``signoff run signoff/xru.toml --release`` and ``signoff run signoff/xru_b.toml --release`` on the same
build, each with its own output folder.

B's outline
-----------

Run 18 placed B at 48.44% on a strip of 12.5% of A's core width. ``make b-width`` now derives the core
width from B's own placement. Each build moves the growth that B's placement adds, so the width was
derived twice, and the second width was checked by a third build:

=======================================  ===========  ===============  ==============  ===========
Build                                    B's sites    Starting cells   Placed cells    Placed
=======================================  ===========  ===============  ==============  ===========
run 18                                   4,264        670,470 um2      696,080 um2     48.44%
trial on the new RTL                     4,303        667,852 um2      694,839 um2     47.96%
trial with setup repair at placement     4,303        667,882 um2      690,337 um2     47.81%
the same on the derived width            4,286        667,882 um2      690,588 um2     48.01%
=======================================  ===========  ===============  ==============  ===========

On 4,286 sites ``make b-width`` gives 4,287, and both lie inside the band, so the width stays at the
value derived from the build before it. The wider core first stopped the power grid stage (PDN-0179):
a few um of row east of the log SRAM's halo had no TopMetal1 stripe, and the outline stage now removes
such rows.

The seed channel
----------------

In run 18 A ended global route with 2 gcell edges over and B with 54, and a trial with B's new width
gave 75. Every one of them lay at x = 749 to 763 um across the seed channel, with horizontal usage one
to three tracks over a capacity of 19 to 21 where its neighbours had 23 to 25. That column holds the
TopMetal1 stripe at x = 760 um, 35 um before the west seed SRAMs end and the channel's signals turn into
the pin window. The rails' via stacks under the stripe take the Metal3 track over each rail, which is
one horizontal track in every row. Counting the nets with a pin in the channel's west part and a pin
east of x = 760 um gave 269 in A and 309 in B, whose denser placement puts more cells in the channel
(1,322 against 1,109).

===============================================  =====================  =====================
Trial, global route                              A: edges, setup        B: edges, setup
===============================================  =====================  =====================
channel 130 um, stacks everywhere                2, +0.811 ns           75, +0.520 ns
channel 160 um                                   1, +0.759 ns           186, +0.698 ns
no stacks within 100 um inside the SRAMs' ends   2, +0.708 ns           3, +0.673 ns
the same, and 30 um into the window              0, +0.636 ns           0, +0.762 ns
===============================================  =====================  =====================

The wider channel moved B's overflow into the pin window beside N3, because the whole north block moved
down into B's crowded middle band. The stacks are now left out over the last 100 um of each seed SRAM
and the first 30 um of the window, over both seed rows (``flow/power_grid.tcl``), and both steppings end
global route with no edge over. B's congestion map before and after, from a global route of the placed
design with the flow's layers and adjustments (``make picture-congestion-b``):

.. image:: xru_b_congestion_run18.png
   :width: 315

.. image:: xru_b_congestion.png
   :width: 315

Refused pattern starts
----------------------

Two ways were weighed to keep a start from waiting in S0. The first lowers ``cap_ready`` in the cycle
when a start is offered that cannot be judged at once, from a flag registered the cycle before. The
second keeps the next start's first mask in a register of its own, so that a start waits only in rare
windows. A trial placed each on the same flow. The second was a sketch for size only, a 64-bit register
and a multiplexer in each slice:

=======================================  ==================  ===============  ===============
Trial                                    Cells at placement  Setup, GR        Edges, GR
=======================================  ==================  ===============  ===============
RTL of run 18                            690,091 um2         +0.811 ns        2
first way (refused start)                691,549 um2         +0.178 ns        3
second way (sketch)                      730,421 um2         +0.621 ns        1
=======================================  ==================  ===============  ===============

The first way costs 1,458 um2, and the second 40,330 um2 (5.8%) in the slices, which would have moved B's
width and the crowded middle band, and would still leave a start waiting after a commit or during a
skip. The first way costs setup slack on the new path from ``cap_valid`` and ``cap_first`` to
``cap_ready``. It has 1.13 ns inside the block at most, and the tree's derated latency at the ports'
reference register and a hold delay cell on the output take part of it. It was chosen.

Placed timing
-------------

Run 18's placed figure of -1.35 ns was not the reset tree. It was the path from ``cap_valid`` to the
admission register through an ``a21oi_1`` and a ``nand2_2`` that each drove a long wire with 0.8 to 1 ns of
slew, before any setup repair. With the new RTL the same kind of path read -0.71 ns. Setup repair now runs
at placement too:

=====================================  ==============  ==============
Stage, slow corner, A                  Without         With
=====================================  ==============  ==============
placed, ideal clocks                   -0.71 ns        +0.66 ns
global route                           +0.212 ns       +0.224 ns
routed, the flow's extraction          +0.228 ns       +0.237 ns
=====================================  ==============  ==============

The placed figure now reads the design's paths after a first repair. It stays above the routed one,
because the worst routed paths are the port paths, whose margin the tree's latency at the ports'
reference register takes, and ideal clocks show no tree.

Run 19
------

``make signoff SIGNOFF_ARGS=--record CORES=0-14 THREADS=8`` in a fresh clone of bdc19aa took 4,238 s and
ended with every check passed. A's final DEF came out byte for byte as in the trial build of the same tree,
and the committed views in ``hand_off/`` equal the views that the run built.

=========================================  ==========================  ==========================
Check                                      Stepping A (``xru``)        Stepping B (``xru_b``)
=========================================  ==========================  ==========================
sign-off, recorded                         SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
sign-off, ``--release``                    SIGNOFF PASS, 30 passed     SIGNOFF PASS, 31 passed
setup, slow corner, func                   +0.363 ns                   +0.285 ns
hold, fast corner                          +0.042 ns                   +0.024 ns
static IR drop, worst rail                 0.32%                       0.31%
DRC, router and kit deck                   0 and 0                     0 and 0
gcell edges over at global route           0                           0
placed utilization                         42.12%                      48.01%
insertion delay, clk and log_clk           2.028 and 1.918 ns          2.047 and 1.711 ns
latest unit gate                           0.919 ns                    0.959 ns
idle power, share of full load             6.7%                        6.5%
cells on the routed design                 43,741                      43,769
B's routed netlist against A's             (reference)                 EQUIVALENT, strict
=========================================  ==========================  ==========================

Both configurations report lock, levels and faults as not applicable (no lock folder beside the clone,
no hardened level inside, no project fault), and frozen on A, which freezes nothing. The recorded runs
also leave the record check out, since they write ``runs/signoff.csv``. The project's own checks all
passed on both: floorplan and scan targets, B's pins against A's, clocks, idle power, scan shift, the
four-state reset check, the read-back of the views, the seed write check, the state probe and the
record deadline probe (25,186 failure records over 11 runs, all within 8 edges of their take, 894 of
them pattern starts). The mutant run caught 29 of 30 and 18 of 20.

The worst setup path of both steppings runs from ``cap_valid`` to the admission register (sign-off's
``setup.rpt`` of the slow corner, A):

::

  Startpoint: cap_valid (input port clocked by clk)
  Endpoint: u_ingress.admission_open$_DFF_PN0_
                                2.9000    4.8994 v input external delay
       2    7.7080    0.0396    0.1167    5.0250 v input10019/X (sg13g2_buf_2)
       1    2.7668    0.0518    0.0625    5.0875 ^ remap9640/Y (sg13g2_nand3_1)
       ...  18 gates of the admission terms
                      0.0988    0.0001    8.0053 ^ u_ingress.admission_open$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  slack 0.3627 (B: 0.2845, same start and end)

The worst hold path of both is a seed write into a seed SRAM at the fast corner (A: slack 0.042 ns from
``u_cmd.holding_word[48]`` into ``u_sequencer.g_seed[3]``; B: 0.024 ns from ``holding_word[44]`` into
``g_seed[0]``).

Build products of run 19, not committed:

==========================================  ===================  ============  ================================================================
File                                        make target          Bytes         SHA-256
==========================================  ===================  ============  ================================================================
build/xru/final.def                         make final             59,343,204  f1d996460b01f28a7df92574ddb0c1d7a0fcb3a2d161a034f8e605404561dbb3
build/xru/xru.gds                           make gds               59,872,976  0d36943d1717d2aeaa07540fa55acc631684ec5e7946ac80e24637c57c70f46e
build/xru/views/xru.v                       make views              5,550,248  29506e4bbe293cb834ee825e4382b0e8674295ad9f70f16ac29e754f87fb16ce
build/xru/views/xru_max.spef                make views             65,230,376  dbc705a8d20d7ebe694c6e068d6097bd03f94f0aebf46d78ac0bcee4079e3ee8
build/xru/views/xru_nom.spef                make views             65,230,373  1d420fde404106213087942527a0b9bf35d60872470e00a83612113c51100128
build/xru/views/xru_min.spef                make views             65,230,376  8497f7a0bf34dc4880c458a87f25671354b689df8729e456dccc40e74e26add9
build/xru_b/final.def                       make b                 56,872,625  edc5fa18a03977f7b1deee83491d11c8ee52e142cbfcf559b7d5d67b54acb74c
build/xru_b/xru.gds                         make b                 58,057,488  6099fb97404accdbd7ab4be8ccdaec35558173a887d53b57b264f1a40e6d537d
build/xru_b/views/xru.v                     make b-views            5,581,487  fd0f3eaf71f703f19e175fd94f71665c9373fa7a27400a70a6b123de68d292ad
build/xru_b/views/xru_max.spef              make b-views           66,013,949  746f2e366a9ae9f8b0ec9874238cd917f98c300e63036c4d9436747f208673bb
build/xru_b/views/xru_nom.spef              make b-views           66,013,946  cd08a8fc5b731c66bb9dd2a1fdd1fcbc9ee32ca17e4b385d58a56194589c38b7
build/xru_b/views/xru_min.spef              make b-views           66,013,949  fb77ef57d6ab587b2c791562d98cd16b14be858d4fa562dde8d2f7cfb907465e
==========================================  ===================  ============  ================================================================

The routed layouts without fill, A and B:

.. image:: xru_routed.png
   :width: 360

.. image:: xru_b_routed.png
   :width: 315

A stricter antenna deck than the kit's, one that does not count a driver joined only through a higher metal,
was not run. The sign-off command's antenna check passed on both steppings.

