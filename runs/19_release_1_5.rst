Release 1.5: the 150 MHz grade, runs G1 to G7, run 24 and run 25
=================================================================

Release 1.5 adds a grade of the block with ``clk`` at 6.66 ns, on stepping B's outline and pins, with release
1.4's function. It is laid out anew from its own synthesis (``make grade``, ``build/xru_150/``), while
releases 1.3 and 1.4 are rebuilt unchanged. Runs G1 to G7 are the grade's layouts on this machine, each a
whole flow from synthesis to GDS at 8 threads (about two minutes), with a sign-off run and the project's
checks on most of them. Run 25 was one ``make signoff SIGNOFF_ARGS=--record`` of the release commit in a fresh
clone, for all five configurations, followed by the grade's release run. Run 24, the same run of the commit
before it, ran out of memory.

Synthesis and placement
-----------------------

Synthesis of the patched RTL at 6.66 ns gave 34,778 cells (1,143 buffers, 6,067 registers), against 34,757
(1,258 buffers) for release 1.3's RTL at 7.14 ns in the same runs; sign-off counts 34,769. Its estimate met
the clock with 0.16 ns to spare, the latest path from ``s2_candidate`` to ``s3_index``. The floorplan stage
builds B's core of 4,286 sites directly, with the log SRAM at its place in both steppings, and the pin check
against B's routed layout passed on every run (66 north, 105 south and 196 west pins at B's coordinates, 34
east pins at B's offsets and in B's order). The placed design after the scan swap measures 48.04% with the
spare pool (47.84% without), against the limit of 49.25%, in every run, since the runs differ only from the
clock tree on.

Path classes
------------

``make grade-path-classes`` reports the worst setup path of each class that release 1.3's layouts showed at
7.14 ns (``scripts/path_classes.tcl``). The first columns time release 1.3's routed layouts of run 22 with
their own constraints and again with the grade's, the others the grade's G1 at each stage and G7 routed.
Slack in ns at the slow corner, with the flow's extraction on routed layouts (sign-off's own extraction reads
within about 0.06 ns of it).

.. list-table::
   :header-rows: 1

   * - class
     - A, 7.14
     - B, 7.14
     - A, 6.66
     - B, 6.66
     - G1 placed
     - G1 tree
     - G1 routed
     - G7 routed
   * - clock gate enables, worst
     - +0.667
     - +0.302
     - +0.264
     - -0.176
     - +1.096
     - +0.170
     - +0.202
     - +0.351
   * - flag gate from ``u_cmd.holding_valid``
     - +0.981
     - +0.304
     - +0.501
     - -0.176
     - +1.704
     - +0.352
     - +0.615
     - +0.821
   * - ``cap_valid``, ``cap_first`` to ``cap_ready``
     - +0.358
     - +0.405
     - +0.278
     - +0.325
     - +0.539
     - +0.276
     - +0.355
     - +0.362
   * - ``cap_valid`` to ``admission_open``
     - +0.444
     - +0.298
     - +0.164
     - +0.018
     - +0.601
     - +0.255
     - +0.251
     - +0.305
   * - ``s2_candidate`` to ``s3_index``
     - +0.616
     - +0.579
     - +0.136
     - +0.099
     - +0.592
     - +0.359
     - +0.406
     - +0.420
   * - SRAM reads on ``clk``, worst
     - +1.123
     - +1.846
     - +0.643
     - +1.366
     - +0.621
     - +1.182
     - +1.407
     - +1.419
   * - SRAM write side, worst
     - +0.929
     - +0.770
     - +0.449
     - +0.290
     - +0.969
     - +0.297
     - +0.676
     - +0.531
   * - worst path
     - +0.358
     - +0.287
     - +0.113
     - -0.176
     - +0.539
     - +0.170
     - +0.154
     - +0.293

With release 1.3's delays only B's flag gate enable would fail at 6.66 ns (-0.176 ns), as the plan expected.
The grade's own synthesis at 6.66 ns and the flow's repairs closed every class without a fix aimed at it:
the flag gate's enable from ``holding_valid`` kept +0.615 ns in G1, and its worst enable path now starts at the
capture port. Before the tree, with ideal clocks, the SRAM reads show only about 0.62 ns, since the SRAM clock
pins have no lead yet. So no gate was moved and no enable resized, and the idle power carries no gate fix. The
global route column is left out: placement estimates on that layout read -0.43 ns, while the stage's own
report with global-route parasitics gave +0.203 ns.

Trunk and power
---------------

G1's layout passed the flow's timing (setup +0.199 ns, hold +0.084 ns at the fast corner after routing) and
its first sign-off run, every item but ``power`` and ``ir`` (the configuration named the workload run without
its period) and ``record``. The trunk check failed at the slow corner: the regions were 0.313 ns apart. On
this placement the north region holds only 32 registers, behind three gates and one register
(``u_cmd.cmd_event_valid``) that its branch buffer drives directly, and their mean arrival was 1.444 ns against
the band's 1.757 ns.

.. list-table::
   :header-rows: 1

   * - run
     - north region
     - region skew, slow / fast
     - idle / full load
     - result
   * - G1
     - branch buffer alone
     - 0.313 / n/a ns
     - 1.748 / 30.210 mW
     - trunk check fails
   * - G2
     - ``sg13g2_buf_8`` tap, tree builder below
     - 0.089 / 0.042 ns
     - 1.838 / 30.210 mW
     - idle over 1.78 mW
   * - G3
     - ``sg13g2_buf_2`` tap driving the four sinks
     - 0.084 / 0.034 ns
     - 1.748 / 30.110 mW
     - passes the project's checks
   * - G6
     - the same, with the spare keep-outs
     - n/a
     - n/a
     - sign-off clock slew 235.8 ps at ``u_cmd.cmd_event_valid``, limit 150 ps (typical)
   * - G7
     - ``sg13g2_buf_4`` tap driving the four sinks
     - 0.181 / 0.073 ns
     - 1.758 / 30.210 mW
     - every check passes

In G2 the tree builder built a tree of its own below the tap, and the power split on the workload's idle
window shows what it cost: four more buffers above the gates (0.835 to 0.887 mW) and four more to ungated sinks
(0.470 to 0.511 mW), 0.09 mW in all, which took idle over its limit. A tap that drives the four sinks itself
costs less than 0.01 mW, but the ``sg13g2_buf_2`` was too weak for the register 200 um away, and the sign-off
command's clock slew check failed there at the typical corner. The ``sg13g2_buf_4`` delays the region by
0.13 ns (north mean 1.574 ns) and costs 0.01 mW of idle power against G1, so idle stands 0.022 mW under
its limit. ``runs/xru_150_trunk.png`` shows G7's trunk.

In G7 every SRAM clock pin leads the earliest of its own capturing registers by at least 0.947 ns at the slow
corner and 0.374 ns at the fast corner (the schedule SRAMs), and the registers' mean by at least 0.965 and
0.379 ns. ``clk`` insertion is 1.933 ns against 2.35 ns, ``log_clk`` 1.817 ns, and 99.0% of the flops are
behind gates.

Spare pins
----------

``make grade-spare-access`` routes a trial net to every spare cell's signal pins with all wiring held. On G3
26 of the 1,162 pins, all outputs, lay under other nets' Metal2 (for example ``spare_band10_oai21_0/Y`` under
``_25771_``), so the target of a reachable pool was missed. The fix keeps Metal2 clear over the spare pins
while the other nets are routed (``spare_keepout_layers`` in ``flow/settings_150.tcl``):

.. list-table::
   :header-rows: 1

   * - run
     - keep-outs
     - router
     - spare pins usable
   * - G4
     - open outputs, with half a track each side
     - 560 markers of the spares' tie nets against keep-outs, setup down to +0.142 ns
     - not run
   * - G5
     - open outputs, the pins' boxes
     - 327 such markers, 86 antenna faults in sign-off
     - 1,161 of 1,162 (a diode's input)
   * - G6, G7
     - every spare pin, with the tie nets off their loads while the other nets route, then routed alone
     - no marker in either pass, no antenna fault
     - 1,162 of 1,162

In G4 and G5 the tie nets, which join the spare inputs inside each group, had to cross the keep-outs. From G6
on, the global route stage takes the tie loads off and puts the keep-outs on, and after the main detailed
route the keep-outs come off, the loads are connected again and the tie nets are routed alone. A change that
takes a spare into use reroutes its tie net anyway, and the survey frees those nets too.

Congestion
----------

The global router left no gcell edge over capacity in G7 (one in G1 and G4). ``runs/xru_150_congestion.png``
shows G7's map after the repairs at global route and ``runs/xru_150_routed.png`` the routed layout.

.. image:: xru_150_routed.png
   :width: 480

Run 24
------

Run 24 was ``make signoff SIGNOFF_ARGS=--record`` of commit b669ef4 in a fresh clone, from 08:16 UTC. Both
release 1.3 bases and both ECO layouts came out with their released SHA-256, and the grade's final DEF with
G7's (ae307f33…aa95f). The five sign-off parts started side by side at 08:29, three cores each. About 16
minutes in, the kernel killed the sign-off command of A's ECO configuration for memory::

    Out of memory: Killed process 19991 (python3) total-vm:8389196kB, anon-rss:4847268kB

Each of the other four sign-off commands held 4 to 5 GB, and their layout checks ran beside them. Those four
had passed every item that they had reached when the run was stopped at 09:02 (the grade 28 items, up to
``ir``; A 25; B 29; B's ECO 28), and no item had failed. Since A's ECO configuration could no longer be signed off
in that run, it was stopped. Commit 32845aa runs the parts on four lanes of cores (0-3, 4-7, 8-11 and
12-14), the longest first, with the next part starting on the first lane that comes free, so that at most
four sign-off commands run at once. It also leaves the spare pin surveys of release 1.3's layouts out of the
parts; they ran with ``make spare-access`` and ``make spare-access-b`` on run 23's layouts, whose DEFs have the
same SHA-256.

Run 25
------

Run 25 was ``make signoff SIGNOFF_ARGS=--record`` of commit 32845aa in a fresh clone, from 09:02 UTC. In the
checkout, ``signoff run signoff/xru.toml --only lock`` passed first (3 of 3 items). The builds took 8 minutes:
both release 1.3 bases matched ``eco/base.sha256`` and both ECO layouts ``eco/released.sha256``, and the grade's
final DEF had G7's SHA-256 (ae307f33…aa95f). The five parts then ran on four lanes:

.. list-table::
   :header-rows: 1

   * - part
     - cores
     - time
     - sign-off
     - project checks
   * - A's ECO layout (``signoff-eco``)
     - 0-3
     - 59 min from 09:10
     - SIGNOFF PASS, 32 passed
     - all passed, the faulty cases rejected
   * - stepping A (``signoff-a``)
     - 4-7
     - 50 min from 09:10
     - SIGNOFF PASS, 30 passed
     - all passed
   * - the grade (``signoff-150``)
     - 8-11
     - 50 min from 09:10
     - SIGNOFF PASS, 30 passed
     - all passed
   * - stepping B (``signoff-b``)
     - 12-14
     - 57 min from 09:10
     - SIGNOFF PASS, 31 passed
     - all passed, B proved equal to A
   * - B's ECO layout (``signoff-eco-b``)
     - 4-7, the first lane free
     - 39 min from 10:01
     - SIGNOFF PASS, 31 passed
     - all passed

At most four sign-off commands ran at once. Read every ten minutes, the available memory never fell below 6 GB. The grade's
release run, ``signoff run signoff/xru_150.toml --release --out build/signoff-150-release`` on the same build,
started when the grade's part ended and took 556 s beside B's ECO part: SIGNOFF PASS, 31 passed, its 28 record
lines equal to the recorded run's.

The grade's figures equal G7's, and its timing reports are the same files byte for byte. From sign-off: setup
+0.343 ns (``cap_valid`` to ``u_obs_store.reserved[9]``), hold +0.068 ns, 39.09 mW on the workload's full-load
window, IR drop 0.32% on VDD and 0.22% on VSS, coverage 100% of lines and 99.7% of branches, mutants 29 of 30
and 18 of 20, the same three survivors as release 1.4. From the project's checks::

    pass utilization 48.04% (cells 691332 um2, macros 754327 um2), limit 49.25%
    pass clk insertion delay 1.933 ns at 5837 sinks, limit 2.35 ns
    pass log_clk insertion delay 1.817 ns at 243 sinks, limit 2.7 ns
    pass skew between regions 0.181 ns over 4 regions, limit 0.30 ns     (slow)
    pass skew between regions 0.073 ns over 4 regions, limit 0.30 ns     (fast)
    pass full-load standard-cell power 30.210 mW, limit 32.8 mW
    pass idle standard-cell power 1.758 mW, limit 1.78 mW
    # Spare access: 1162 pins on 404 spare cells, 1162 usable, 0 not usable
    Verdict: EQUIVALENT (exit 0)                                          (placed netlist and patched RTL)

Not run: the strict antenna deck copy, on any layout, and the spare pin surveys of release 1.3's layouts inside
the run (they ran on run 23's DEFs).
