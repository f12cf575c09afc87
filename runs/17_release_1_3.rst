Release 1.3: the clk trunk and run 22
=====================================

Release 1.3 plans the top of ``clk``'s tree from the floorplan and holds it in both steppings, so that
insertion delay and idle power no longer depend on the tree builder's choice for a placement. It is the last
change to the base layers before the metal-only releases. The RTL (5caa9d5), the constraints, the scan
chains, both outlines and the spare pool are those of release 1.2, and A's global placement is release
1.2's: run 22's ``detail_place.def`` has the same SHA-256 as run 21's. The trials ran at 8 threads in copies
of the working tree that started from run 21's placed database. Run 22 was one
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the release commit, with both steppings.

The trees of release 1.2
------------------------

In run 21 the tree builder's levels above the gates were its own. A's root ``sg13g2_buf_16`` at the port's
foot, (1,027, 60) um, fed a single ``sg13g2_buf_16`` at (1,196, 816) um, which fed the band, the seed channel
and the SRAM rows through three more levels, with chains of ``sg13g2_buf_2`` of up to four cells above the
west seed SRAMs and some ungated registers. B's root fed a single ``sg13g2_buf_4`` at (932, 850) um and then a
``sg13g2_buf_16`` at the foot of the pin window, (910, 964) um, that served the channel and both halves of
the band. In run 20 the first level below A's root was one ``sg13g2_buf_16`` in the band at (1,061, 680) um
with four branches. Above the gates sat 52 clock gates, about 45 ungated registers (synchronizers, valid and
reset stages) and the nine SRAM clock pins, and 36 buffers in A.

The tree builder trial
----------------------

The trial ran on a copy of run 21's placed database of A, in a folder of its own, with a first trunk built
by ``flow/clock_trunk.tcl`` and the tree builder's settings of release 1.2::

  set_cts_config -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16
  clock_tree_synthesis -clk_nets {4 region nets, 119 gated nets, log_clk} -max_skew 0.3

It showed:

* With a list of nets the builder builds on those nets alone and leaves every other net as it is, the trunk
  included. A net behind a gate gets a tree only if it is listed.
* It roots every tree it builds with a buffer of its own, a ``sg13g2_buf_16`` that is the given net's only
  load: four on the region nets and 119 under the gates.
* A branch of ten loads or fewer still gets a tree. Handed the three clock pins of row N3, it put a root on
  them and delayed them to 1.180 to 1.435 ns, 0.40 to 0.66 ns below the branch output, to meet the registers.
  Driven by the branch buffer alone they arrived 0.074 to 0.107 ns below it.
* Subtree latencies at the slow corner on placement estimates, from the branch or tap output to the
  registers: seed 0.23 to 1.14 ns (mean 1.04), north 0.28 to 1.18 ns (1.00), band west 0.42 to 1.31 ns
  (1.28), band east 0.79 to 1.87 ns (1.56). The trees under the gates were a level deeper than those of a
  whole-clock build: under slice 0's unit gate the sub-gates' roots sat at 1.37 ns and their leaves at 1.91 ns
  after a gate at 0.69 ns, against 1.52 and 1.90 ns after a gate at 0.81 ns in run 21.

Building per net therefore cost insertion delay and took ``log_clk`` over its limit. The tree stage now
takes the other way: the builder builds both clocks whole, the stage takes its levels above ``clk``'s gates
off, builds the trunk, and the builder builds again on the regions' nets alone, in one call so that its
skew bound holds across them. The root that it puts on each region net is taken out. No option that only
the layout tool has was needed beyond the skew bound that ``tools/layout_options.tcl`` already gives.

The trunks judged at global route
---------------------------------

Each trunk was judged at global route with the router's estimate (``make power-stage`` and the clock check
on its SPEF), against release 1.2 measured the same way, and only the last was routed:

========================================  ==========  ==========  ==========  ==========  ==========
at global route, stepping A               1.2         per net     whole, 1    whole, 2    release
========================================  ==========  ==========  ==========  ==========  ==========
``clk`` insertion delay                   2.264 ns    2.547 ns    1.988 ns    1.979 ns    (routed)
``log_clk`` insertion delay               1.953 ns    2.765 ns    1.951 ns    1.949 ns
idle, standard cells                      1.733 mW    1.419 mW    1.729 mW    1.546 mW
buffers above the gates                   0.972 mW    0.822 mW    0.902 mW    0.731 mW
full load                                 28.82 mW    29.58 mW    28.95 mW    28.56 mW
setup, slow                               +0.159 ns   +0.175 ns   +0.189 ns   +0.191 ns
hold, fast                                +0.100 ns   +0.100 ns   +0.100 ns   +0.100 ns
========================================  ==========  ==========  ==========  ==========  ==========

"Per net" is the trial's way, with the slices' unit gates assigned by their places before the tree, which
put them in the east half. Regions are now found from where a gate's registers stand. "Whole, 1" missed
the unit gates below the first build's buffers, so they hung from the taps; "whole, 2" finds them and hangs
them from the branch nets. The first routed build then showed two faults. B's outline stage could not take
off A's fixed trunk with the other buffers, and now takes it off by hand. A tap net carried its buffer's
name, which the parasitics read back as the buffer's pins (458 warnings), so those nets lost their wires in
timing; tap nets are now named after their branch. On the next routed build the trunk check found B's
regions 0.334 ns apart at the slow corner, over its bound of 0.30 ns: the north region, 105 registers behind
a shallow tree, came first. Its branch became a ``sg13g2_buf_4``, which gives the release's 0.269 ns.

The trunk
---------

.. image:: xru_trunk.png
   :width: 720

.. image:: xru_b_trunk.png
   :width: 630

Trunk cells are yellow boxes, and each trunk and branch net is drawn as flight lines from its driver to the
centres of its loads (``make picture-trunk`` and ``make picture-trunk-b``), not as its routed wires. Each
trunk cell is named without its ``clktrunk_`` prefix, a tap shares the name of the branch buffer beside it,
and the SRAMs are the grey boxes. The
regions, places, sizes and reasons are in the specification under "Clock trunk", and both steppings' branch
outputs in the integration notes.

Clock figures
-------------

From the project's clock check (insertion and unit gates, slow corner, with the driver and the 5% derate)
and the trunk check (regions, from the port on extracted parasitics, no derate) on the routed layouts:

==========================================  ===============  ===============  ===============
``clk``, slow corner                        1.1 (run 20)     1.2 (run 21)     1.3 (run 22)
==========================================  ===============  ===============  ===============
insertion delay, A / B                      2.058 / 2.162    2.232 / 2.637    2.008 / 2.024 ns
``log_clk`` insertion delay, A / B          (not kept)       1.934 / 1.907    1.939 / 1.623 ns
latest unit gate, A / B                     (not kept)       0.906 / 1.241    0.788 / 0.682 ns
seed region mean, A / B                     n/a              n/a              1.577 / 1.740 ns
north region mean, A / B                    n/a              n/a              1.780 / 1.559 ns
band west mean, A / B                       n/a              n/a              1.771 / 1.828 ns
band east mean, A / B                       n/a              n/a              1.790 / 1.648 ns
skew between regions, slow, A / B           n/a              n/a              0.212 / 0.269 ns
skew between regions, fast, A / B           n/a              n/a              0.076 / 0.101 ns
least SRAM lead, slow, A / B                n/a              n/a              0.956 / 0.977 ns
==========================================  ===============  ===============  ===============

Releases 1.1 and 1.2 had no regions, so they have no region figures. Every unit gate is within half the
insertion delay, and the tree stage's last step moved no gate in either stepping. Each trunk cell stands at
its planned place on both layouts. The trunk check printed::

  pass skew between regions 0.212 ns over 4 regions, limit 0.30 ns      (A, slow)
  pass skew between regions 0.076 ns over 4 regions, limit 0.30 ns      (A, fast)
  pass skew between regions 0.269 ns over 4 regions, limit 0.30 ns      (B, slow)
  pass skew between regions 0.101 ns over 4 regions, limit 0.30 ns      (B, fast)
  Trunk check: all targets met

and its fault cases, on A's routed layout::

  FAIL clktrunk_seed at (938.80, 1349.46) um R0, planned (928.80, 1349.46) um R0 (moved)
  FAIL clktrunk_band_west output on clkbranch_band_east, planned clkbranch_band_west
  FAIL clktrunk_band_east output on clkbranch_band_west, planned clkbranch_band_east

The builder's trial at global route on run 21's placement put three SRAM pins 0.40 to 0.66 ns late when it
built their tree, and driven by plan they lead the registers' mean by 0.96 ns or more at the slow corner.

Power
-----

``make check-power``, ``make check-power-b``, ``make power-split`` and ``make power-split-b``, typical corner:

======================================  ==============  ==============  ==============
A / B                                   1.1 (run 20)    1.2 (run 21)    1.3 (run 22)
======================================  ==============  ==============  ==============
full load                               28.87 / 29.27   28.87 / 29.17   28.67 / 29.17 mW
idle                                    1.643 / 1.743   1.683 / 1.863   1.583 / 1.583 mW
clock buffers above the gates           0.891 / 0.960   0.916 / 1.087   0.755 / 0.721 mW
clock buffers to ungated sinks          0.34 / 0.366    0.351 / 0.359   0.416 / 0.442 mW
======================================  ==============  ==============  ==============

Run 21's split of A was made for this record on run 21's build. The targets (idle at most 1.86 and
1.81 mW, the class above the gates at most run 20's, full load at most 29.7 and 29.8 mW) are met in both
steppings, so B's idle row leaves ``signoff/pending``. The trunk's twelve cells take 0.497 mW in A and
0.507 mW in B in idle, of which the three SRAM branch buffers take 0.132 and 0.136 mW; those count with the
ungated sinks, which is why that class rose. Below the gates the trees are the builder's first build, as
before (6.745 and 6.882 mW at full load).

Timing
------

Sign-off's worst paths against release 1.2's:

=============================  ====================================================  ====================================================
path                           1.2 (run 21)                                          1.3 (run 22)
=============================  ====================================================  ====================================================
setup, slow, A                 +0.355 ns, ``cap_first`` to ``cap_ready``             +0.361 ns, ``cap_first`` to ``cap_ready``
hold, fast, A                  +0.050 ns, ``u_record.g_entry[0].entry[30]`` to the   +0.048 ns, ``cap_xmask[50]`` to ``u_ingress.s0_xmask[50]``
                               log SRAM
setup, slow, B                 +0.341 ns, ``cap_valid`` to ``admission_open``        +0.362 ns, ``u_cmd.holding_valid`` to the sequencer's flag gate
hold, fast, B                  +0.062 ns, ``cap_xmask[53]`` to ``s0_xmask[53]``      +0.037 ns, ``u_sequencer.slot1_bank`` to ``slot0_bank``
=============================  ====================================================  ====================================================

B's least hold fell by 25 ps, on a path inside the sequencer, and is listed in the README. Global route left 3 gcell edges over capacity in each stepping, all
with free tracks, and both routers and the kit's deck found no violation.

Spare pool, utilization and rebuild
-----------------------------------

The pool is release 1.2's, at the same places in both layouts (``make check-spares`` and
``check-spares-b``: "523 spares at their planned places with their planned cells"; ``check-spares-match``:
"the 523 spares agree in name, kind, master and place"). Reach on the routed layouts: logic kinds 272.9 to
279.6 um in A and 275.5 to 280.1 um in B, bound 300 um; clock kinds 560.0 to 560.1 um in both, bound 600 um.
Utilization with the pool: 42.21% (A, 42.04% without) and 48.09% (B, 47.90% without). ``make b-width`` on run
22's build prints 4,294 sites (48.004%); B's committed 4,286 sites give 48.09%, and both are inside the band.
The spare clock lists give four nets with room for each of the eleven clock groups; the farthest nearest net
is 342.6 um in A and 364.9 um in B, within the 600 um reach.

Both layouts rebuilt bit for bit: run 22's final DEFs equal those of the trial build that wrote the
committed views, and A's detailed placement equals run 21's.

===========================  ==================================================================
file                         SHA-256
===========================  ==================================================================
``build/xru/final.def``      ``2e8e298bcb371353cc32580ab2f49c5044cf34c1b84aa0be69778de2c1237ecc``
``build/xru_b/final.def``    ``e8d874c9f40c7ba54581e97bf9dc117db500fd93672cb2439f5950e4a66ff2c9``
===========================  ==================================================================

``git checkout bf3aab4`` and ``make build/xru/final.def build/xru_b/final.def`` rebuild them at the
Makefile's 8 threads.

Verdicts
--------

Run 22 took 125 minutes on 12 cores. Every project check passed on both steppings, and the equivalence
checker proved B's routed netlist equal to A's (strict, register by register, 37 antenna diodes taken out of
each copy)::

  SIGNOFF PASS xru: 29 passed; not applicable: lock, frozen, levels, faults, record
  SIGNOFF PASS xru_b: 30 passed; not applicable: lock, levels, faults, record

The release runs on the same build, each with its own output folder, after the recorded run::

  SIGNOFF PASS xru: 30 passed; not applicable: lock, frozen, levels, faults
  SIGNOFF PASS xru_b: 31 passed; not applicable: lock, levels, faults

They took 21 and 18 minutes, side by side, in ``build/release-xru`` and ``build/release-xru_b``.

``signoff run signoff/xru.toml --only lock`` passed in the project's own checkout (3 of 3 items). CI on a
clean clone of the release commit passed 20 of 20 in 820 s on 3 cores, beside run 22.

Not run or left: the strict antenna deck copy; the stopped-clock reset release; the 24 random compare
points of ``s3_count``; the three mutant survivors (``signoff/pending``).
