Debrecen-XRU release notes
==========================

Each release of Debrecen-XRU is a commit of main. It is signed off by one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, followed by the sign-off command's release runs on the same build, each with its own output folder. The recorded run is of the release commit itself, except in release 1.2. To rebuild a release, clone the repository, check out its commit and run ``make signoff`` there. The run numbers below are those of the run table, and each release has a run record of its own. The hand-off views of release 1.8's three layouts are committed in ``hand_off/`` and equal those of the builds of runs 31 and 32; earlier releases' views are in their commits. The GDS, DEF, routed netlist and SPEF are build products, and each run record lists the final DEFs with their SHA-256.

Release 1.8 (log FIFO at a core reset)
--------------------------------------

Release 1.8 is commit f935e7f. It mends two faults of the log FIFO's core side at a core reset, in ``rtl/`` and in ECO 1's patch (the design review, rows 87 and 88, and the interface document, "Resets" and "Core reset alone"). A core reset that came while a record's pointer was being handed to the log side cleared the held pointer under a request that the log side could still see, so the log side could take 0, or a pointer part way to it, as its write pointer and cut off the record that it was sending on the east port. A core reset during a log memory write moved the write port's enable, address and data between ``clk`` edges, so the macro could write a failure record's word into a row of a record that was still to be sent. Now every register behind the log memory's write port sees either reset only at a ``clk`` edge, the pointer request alone clears at once, and the held pointer has no reset. The mends add registers (``ptr_busy``, ``record_waiting``) and move many registers to new reset nets, which spare cells in metal cannot make, so all three layouts are new runs from the RTL with ECO 1's patch, built as in release 1.6. The function, ports and pins are release 1.7's apart from the mends.

``tb/xru_corner_probe.sv`` has two new cases, ``handover_reset`` and ``write_port_reset``, which fail on the RTL of release 1.7 with and without the patch and pass on the mended RTL at 7.14 and 6.66 ns, and a third, ``test_mode_resets``, for the reset nets in scan test. Three layout settings changed with the new layouts. Stepping A's north delay tap now feeds the tree builder, as B's and the grade's did, because in A's new layout only eight registers stood in the north region and the tap drove them directly, 0.625 ns ahead of the port registers' mean (run 30). Stepping B's ECO stage sizes two inverters of a slice's candidate path by name (``rebuffer18496`` to ``sg13g2_inv_4``, ``rebuffer18495`` to ``sg13g2_inv_2``), which sign-off timed 0.0055 ns short in run 31. The grade's ECO stage sizes no cell: release 1.7's list of four cells named instances of its own synthesis and applies at commit f2816af, and the new grade meets timing without it.

Verdicts of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~

Run 31 was one ``make signoff SIGNOFF_ARGS=--record`` of commit b5cd1c6 in a fresh clone. Its B part was stopped after B's slack check failed by 0.0055 ns, and run 32 built commit 98ba3f4, which sizes two of that path's inverters in B's ECO stage, in a fresh clone and ran B's part (``make signoff-b SIGNOFF_ARGS=--record``); its A final DEF equals run 31's. The release commit f935e7f adds the record lines of both runs and changes nothing else that sign-off reads (the run record "Release 1.8: the log FIFO's core side at a core reset, runs 30 to 32").

.. list-table::
   :header-rows: 1

   * - configuration
     - recorded
     - release run of f935e7f
   * - ``signoff/xru.toml`` (stepping A)
     - run 31: SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, its 28 record lines equal to run 31's
   * - ``signoff/xru_b.toml`` (stepping B)
     - run 32: SIGNOFF PASS, 31 passed, frozen against A included
     - SIGNOFF PASS, 32 passed, its 28 record lines equal to run 32's
   * - ``signoff/xru_150.toml`` (150 MHz grade)
     - run 31: SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, its 28 record lines equal to run 31's

Every project check of the three layouts passed in runs 31 and 32, among them the equivalence checker's proofs (the placed netlists of A and of the grade against the patched RTL, B's routed netlist against A's), the corner probe's nine cases on both RTL versions, and the spare pin surveys: 1,135 of 1,162 pins usable in A, 1,136 of 1,162 in B and 1,162 of 1,162 in the grade. From sign-off: A +0.337 ns of setup slack at the slow corner and +0.030 ns of hold, B +0.185 and +0.076 ns, the grade +0.216 and +0.055 ns; static IR drop on VDD 0.38%, 0.25% and 0.27%; coverage 100% of lines and 99.7% of branches, and mutants 28 of 30 and 19 of 20, on every layout.

The final DEFs (SHA-256): A ``d33d3d0430fe1ef2...``, B ``e44a472c89fa769e...``, grade ``3228ec272128ede9...``.

Run 30, a recorded ``make signoff`` of commit e3601ec, before A's north tap and B's ECO stage, failed A's clocks check on ``u_cmd.pm_ready``'s port skew, and its LVS crashed on all three layouts because it ran without ``HOME``.

Building release 1.8
~~~~~~~~~~~~~~~~~~~~

As release 1.6: ``make all``, ``make b`` and ``make grade`` build the three layouts, and ``make views-commit`` and ``make grade-views-commit`` copy the views into ``hand_off/``. ``make signoff`` needs ``HOME`` set for the sign-off command's LVS.

Release 1.7 (stepping A's fill at B's edge)
-------------------------------------------

Release 1.7 is commit f2816af. It has release 1.6's RTL, constraints and function, and closes the one check that release 1.6 left open in stepping A: the kit deck's minimum pSD area (rule pSD.k). Since release 1.6 a placement blockage covers B's strip in A outside the band that A keeps beside the east port, from B's edge at 2,067.36 um. Above that band the halo of the east SRAM row ends at 2,066.74 um, so a column of one site stayed open between them from 1,030.34 to 1,096.64 um. The fill stage put a lone sg13g2_fill_1 in each of its rows, and the pSD of each pair of them, 0.62 by 0.36 um across the rail, is under the rule's 0.25 um2: nine markers in run 27. The spare stage (``flow/spares.tcl``) now also blocks any column narrower than two sites between its blockages and an earlier one. In A only those 18 fillers go: every other cell, wire and timing figure is run 27's. B's outline stage keeps the new blockage, where B places nothing either way, and the grade's final DEF is release 1.6's.

``make signoff`` now runs B's spare pin survey in B's part, and each part holds its layout's hand-off views with the rest of the signed layout, so that the project's view check reads the views that sign-off compared.

Verdicts of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~

Run 29 was one ``make signoff SIGNOFF_ARGS=--record`` of commit c59301c in a fresh clone (the run record "Release 1.7: stepping A's fill at B's edge, run 29"). The release commit f2816af adds its record lines and removes the pending row of A's old markers; no layout input changes. The release runs of f2816af ran on run 29's build, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - configuration
     - run 29, recorded
     - release run of f2816af
   * - ``signoff/xru.toml`` (stepping A)
     - SIGNOFF FAIL, 29 passed: ``drc`` found no marker and failed on the pending row of the old markers, which matched nothing
     - SIGNOFF PASS, 31 passed, its 28 record lines equal to run 29's
   * - ``signoff/xru_b.toml`` (stepping B)
     - SIGNOFF PASS, 31 passed, frozen against A included
     - SIGNOFF PASS, 32 passed
   * - ``signoff/xru_150.toml`` (150 MHz grade)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, its 28 record lines equal to run 29's

The release runs leave out the kit deck's extra rules, as the sign-off command does for any release of over 10,000 cells, so the pSD rule is judged by run 29, which ran them on all three layouts with no marker. Every project check of the three layouts passed in run 29, among them the equivalence checker's proofs (the placed netlists of A and of the grade against the patched RTL, B's routed netlist against A's), the corner probe of the six mended faults on both RTL versions, and the spare pin surveys: 1,138 of 1,162 pins usable in A and in B, 1,162 of 1,162 in the grade. From sign-off: A +0.235 ns of setup slack at the slow corner and +0.077 ns of hold, B +0.338 and +0.072 ns, the grade +0.093 and +0.082 ns; static IR drop on VDD 0.29%, 0.23% and 0.32%; coverage 100% of lines and 99.7% of branches, and mutants 29 of 30 and 18 of 20, on every layout.

The final DEFs of run 29 (SHA-256): A ``bb2d58edb51eae3f...``, B ``6d510af138cad90d...``, grade ``c9a27c08859864e7...`` (release 1.6's).

Release 1.6 (six RTL mends)
---------------------------

Release 1.6 is commit 3ae749e. It mends six faults of the RTL, in ``rtl/`` and in ECO 1's patch: a log reset alone lowered ``cap_ready`` between ``clk`` edges, a core reset could move the seed and schedule memories' pins between edges and overwrite a kept row, a log reset at the end of a counter record made the block write the record again with cleared counters, a tap write during a mask fill gave that mask two tap values, admission refused two more edges after every deadline refusal, and the sequencer's assertions fired in scan shift (the design review, rows 80 to 86, and the interface document, "Resets", "Command timing" and "Counter record and fail counters"). The mends add registers and move logic into the admission register's input, which spare cells in metal alone cannot make, so every layout of the release is a new run from the RTL with ECO 1's patch: stepping A from its own synthesis at 7.14 ns on A's outline (``make all``), stepping B from A's routed netlist on B's outline (``make b``), and the 150 MHz grade from its own synthesis at 6.66 ns on B's outline (``make grade``). The function, ports and pins are release 1.4's apart from the mends, and the counter record keeps ECO 1's tags.

``tb/xru_corner_probe.sv`` (``make corner-probe``) holds one case for each fault. Every case failed on the RTL before the mends and passes after them, on both RTL versions, in CI and in ``make signoff``. The metal ECO of release 1.4 (``eco_layout.mk`` and the scripts and configurations that it names) is no longer part of the build or CI and runs at commit 5a0cf79. ``signoff/xru_base.toml`` keeps the lock, design and bench checks of ``rtl/`` without the patch.

The runs are recorded in the run record "Release 1.6: six RTL mends, runs M1 to M11, runs 26 to 28". Run 26, a recorded run of an earlier commit, was stopped after the grade's clock check had failed and CI had found a spare out of reach in A.

Verdicts of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is signed off for stepping B alone (run 27). Stepping A failed the kit deck's DRC, which release 1.7 mends, and the grade's sign-off did not finish in release 1.6; the same grade layout is signed off in release 1.7. Run 27 was one ``make signoff SIGNOFF_ARGS=--record`` of commit c739646 in a fresh clone. The grade's sign-off failed there on one setup path (below), so the grade got an ECO stage, and run 28 built all three layouts from the release commit in a fresh clone, found A's and B's final DEFs equal to run 27's by SHA-256 (A ``0c4adaea33667738...``, B ``7ea9044416e478f6...``), and ran the grade's part of ``make signoff`` (``make signoff-150 SIGNOFF_ARGS=--record``) on it.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/xru.toml`` (stepping A)
     - run 27: SIGNOFF FAIL, 29 passed, ``drc`` failed on nine markers of the kit deck's minimum pSD area (rule pSD.k) at B's edge, listed in ``signoff/pending``
   * - ``signoff/xru_b.toml`` (stepping B)
     - run 27: SIGNOFF PASS, 31 passed, frozen against A included
   * - ``signoff/xru_150.toml`` (150 MHz grade)
     - run 27: SIGNOFF FAIL, 29 passed, ``slack`` failed at -0.013 ns from ``cap_first`` to ``u_ingress.admission_open``; run 28: stopped unfinished after 22 passed checks, slack among them (setup +0.093 ns, hold +0.082 ns), before DRC and the grade's project checks; run 29 (release 1.7) signed off the same final DEF

From sign-off: A +0.235 ns of setup slack at the slow corner and +0.077 ns of hold, B +0.338 and +0.072 ns, 8,963 Mb/s in both, static IR drop 0.29% and 0.23% on VDD, coverage 100% of lines and 99.7% of branches, and mutants 29 of 30 and 18 of 20 on every layout, the same three survivors as before. The grade's project checks on M11, the same layout before its ECO stage: utilization 47.95%, regions 0.177 and 0.064 ns apart, ``clk`` insertion 1.983 ns, 31.11 and 1.718 mW at the typical corner, and sign-off's clock check passed 16 of 16 on it.

Building release 1.6
~~~~~~~~~~~~~~~~~~~~

``make all``, ``make b`` and ``make grade`` build the three layouts, their GDS and views under ``build/xru/``, ``build/xru_b/`` and ``build/xru_150/``, and ``make views-commit`` and ``make grade-views-commit`` copy the views into ``hand_off/``. ``make signoff`` builds all three and signs them off on three lanes of cores, each part with the project's checks after it. ``make eco-sources`` makes the patched copies of ``rtl/``, ``model/`` and ``tb/`` under ``build/eco/src/`` that every layout is synthesized from.

Release 1.5 (150 MHz grade)
---------------------------

Release 1.5 is commit 32845aa. It adds a grade of the block with ``clk`` at 6.66 ns (150 MHz), for a tester channel chip with the same floorplan and a faster scan rate. The grade has release 1.4's function (``rtl/``, ``model/`` and ``tb/`` with the patches in ``eco/``) and stepping B's outline, macro rows and pins, and it is a new implementation from its own synthesis at 6.66 ns, so every layer is new. Its constraints are ``constraints/func_150.sdc`` (shift mode keeps ``constraints/shift.sdc``), its settings ``flow/settings_150.tcl``, its configuration ``signoff/xru_150.toml`` with the locked ``signoff/xru_150.limits.toml``, and its views are in ``hand_off/xru_150/`` (the specification, "150 MHz grade", and the integration notes, "150 MHz grade (release 1.5)"). Releases 1.3 and 1.4 are unchanged: ``make signoff`` rebuilds their final DEFs with the SHA-256 of runs 22 and 23.

Run 25 was one ``make signoff SIGNOFF_ARGS=--record`` of the release commit in a fresh clone, for all five configurations, followed by ``signoff run signoff/xru_150.toml --release`` on the same build (the run record "Release 1.5: the 150 MHz grade, runs G1 to G7, run 24 and run 25"). Run 24, the same run of the commit before, was stopped after the kernel killed one of its five sign-off runs for memory.

Verdicts of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The 150 MHz grade is signed off. In run 25 the sign-off command gave SIGNOFF PASS for ``xru_150`` (30 passed), and every project check of the grade passed: floorplan, pins against B's, clocks, trunk with each SRAM's lead on its own capturing registers, power, scan shift, reset state, views, spare reach and spare pin access, the equivalence checker's proof of the placed netlist against the patched RTL, the probes at 6.66 ns and the path class report. The grade's release run on the same build gave SIGNOFF PASS (31 passed, its 28 record lines equal to the recorded run's). Releases 1.3 and 1.4 were signed off again in the same run on layouts rebuilt with their released SHA-256, with every project check passing.

.. list-table::
   :header-rows: 1

   * - configuration
     - 1.5 (run 25), recorded
     - 1.5, release run
   * - ``signoff/xru.toml`` (stepping A, release 1.3's layout)
     - SIGNOFF PASS, 30 passed
     - not run again, run 22's stands
   * - ``signoff/xru_b.toml`` (stepping B, release 1.3's layout)
     - SIGNOFF PASS, 31 passed, frozen against A included
     - not run again, run 22's stands
   * - ``signoff/xru_eco.toml`` (stepping A, ECO 1)
     - SIGNOFF PASS, 32 passed
     - not run again, run 23's stands
   * - ``signoff/xru_b_eco.toml`` (stepping B, ECO 1)
     - SIGNOFF PASS, 31 passed, frozen against B's release 1.3 layout included
     - not run again, run 23's stands
   * - ``signoff/xru_150.toml`` (150 MHz grade)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, its 28 record lines equal to the recorded run's

The counts include the lock check, which compared the locked limits in the release checkout. In the grade, sign-off gives +0.343 ns of setup slack at the slow corner and +0.068 ns of hold slack, 39.09 mW on the workload, 9,609 Mb/s, and static IR drop of 0.32% (VDD) and 0.22% (VSS); the README gives the grade's full table of targets.

The grade's layout took seven runs (G1 to G7). The grade's synthesis and the flow's repairs closed every path class that release 1.3's layouts had at 7.14 ns, the flag gate's enable among them, with no fix aimed at one. The fixes went to the clock trunk and the spare pool. The north clock region, which holds only 32 registers on this placement, came 0.31 ns ahead of the others and now has a delay buffer below its branch buffer, and Metal2 is kept clear over every spare pin while the other nets are routed, so that all 1,162 spare pins stay within the router's reach. The layout checks of ``make signoff`` now run on their part's cores, a failed GDS merge ends with an error, and the spare pins of release 1.3's layouts have been surveyed (the integration notes, "Pin access").

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

``make grade`` builds the grade from the patched sources under ``build/xru_150/``: synthesis at 6.66 ns, the layout on B's outline, the GDS and the views. ``make grade-views-commit`` copies its views into ``hand_off/xru_150/``, and ``make grade-TARGET`` runs any make target of stepping A on the grade, such as ``make grade-check-clocks``. ``make grade-probes`` runs the state, log and first-fail probes on the patched RTL at 6.66 ns, and ``make grade-path-classes-routed`` and ``make grade-spare-access`` report the path classes and the spare pins' reach on the routed grade.

Release 1.4 (ECO 1)
-------------------

Release 1.4 is commit d3f3957. It makes ECO 1, a functional change in metal and vias alone, on release 1.3's routed layouts of both steppings, with cells of the spare pool. Each data word of the log's counter record carries its index in bits 28:24, and the record's first word carries a two-bit sequence number in bits 1:0 (the interface description, "Counter record and fail counters", and the specification, "Counter record tags" and "Metal-only change (ECO 1)"). No cell was added, removed, moved or resized, and the pins, the outline and TopMetal1 are release 1.3's. ``rtl/``, ``model/``, ``tb/`` and every script that builds the base stay release 1.3's. The change to the RTL, the model and the bench is a patch each in ``eco/``, which make applies to copies.

Run 23 was one ``make signoff SIGNOFF_ARGS=--record`` of the release commit in a fresh clone, for all four configurations, followed by ``signoff run signoff/xru_eco.toml --release`` and ``signoff run signoff/xru_b_eco.toml --release`` on the same build (the run record "Release 1.4: ECO 1, the counter record tags, and run 23"). The commits after it and before release 1.5's changed only documents, run records and the record lines of ``runs/signoff.csv``. Release 1.3's configurations were not given release runs again, since their layouts are run 22's, bit for bit.

Verdicts of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Both ECO layouts are signed off. In run 23 the sign-off command gave SIGNOFF PASS for ``xru_eco`` (31 passed, the four planted faults of the new logic caught) and for ``xru_b_eco`` (30 passed), with the frozen check against each stepping's release 1.3 layout: no cell added, removed, resized or moved, 71 nets rerouted against a goal of at most 75, TopMetal1 and TopVia1 unchanged. The release runs on the same build gave SIGNOFF PASS as well (32 and 31 passed, each with its 28 record lines equal to the recorded run's). Every project check passed on both ECO layouts, and the equivalence checker proved B's ECO netlist equal to A's. Release 1.3's configurations were signed off again in the same run on layouts rebuilt with run 22's SHA-256 (SIGNOFF PASS, 29 and 30 passed, every project check passed).

.. list-table::
   :header-rows: 1

   * - configuration
     - 1.4 (run 23), recorded
     - 1.4, release run
   * - ``signoff/xru.toml`` (stepping A, release 1.3's layout)
     - SIGNOFF PASS, 29 passed
     - not run again, run 22's stands
   * - ``signoff/xru_b.toml`` (stepping B, release 1.3's layout)
     - SIGNOFF PASS, 30 passed, frozen against A included
     - not run again, run 22's stands
   * - ``signoff/xru_eco.toml`` (stepping A, ECO 1)
     - SIGNOFF PASS, 31 passed, frozen against A's release 1.3 layout and four planted faults included
     - SIGNOFF PASS, 32 passed, its 28 record lines equal to the recorded run's
   * - ``signoff/xru_b_eco.toml`` (stepping B, ECO 1)
     - SIGNOFF PASS, 30 passed, frozen against B's release 1.3 layout included
     - SIGNOFF PASS, 31 passed, its 28 record lines equal to the recorded run's

Sign-off's setup and hold slack and the standard-cell power of the project's power check are release 1.3's on both ECO layouts. Against release 1.3's layouts read back from their DEFs in the same way as the ECO layouts, the ECO left the ``clk`` insertion delay as it was, A's trunk skew rose by 5 ps, B's ``log_clk`` insertion delay by 15 ps, and sign-off's power on the workload run by 0.02 mW.

The ECO stage
~~~~~~~~~~~~~

The ECO stage is a scripted stage on each stepping's release 1.3 database. ``flow/metal_eco.tcl`` makes the connections of the patch table ``eco/counter_tag.tsv``, ``flow/metal_eco_route.tcl`` routes the touched nets alone with every other net held, ``scripts/def_splice.py`` splices their wiring back, and ``flow/metal_eco_check.tcl`` requires no DRC, antenna or open and compares the result with the base. ``make signoff`` first checks that both rebuilt bases have release 1.3's SHA-256 (``eco/base.sha256``) and stops otherwise. The ECO configurations' ``[frozen]`` tables hold the cells, pins, outline and TopMetal1 to the base. Their goals allow no cell added, removed, moved or resized and at most 75 rerouted nets, against the table's 71.

ECO 1 used 33 of the pool's 523 cells in seven groups, and the same instances do the same work in both steppings. The two new registers ``u_record.counter_sequence[1:0]`` are spare flops clocked through their groups' leaf buffers from fail counter group 0's gated root net. They stay off the scan chains, so both steppings keep release 1.3's sixteen chains (the integration notes, "ECO 1 (release 1.4)"). A new chip uses the views of its release: ``hand_off/xru_eco/`` and ``hand_off/xru_b_eco/`` for release 1.4, whose masks differ from release 1.3's on Metal2 to Metal5 and Via1 to Via4 only.

.. image:: ../runs/xru_eco.png
   :width: 480

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

ECO 1 builds on the release 1.3 layouts that ``make all`` and ``make b`` make under ``build/xru/`` and ``build/xru_b/``, and ``make views-check`` reads A's views back. ``make metal-eco`` and ``make metal-eco-b`` make the ECO layouts under ``build/xru_eco/`` and ``build/xru_b_eco/``, ``make eco-views`` their GDS and views, and ``make eco-views-commit`` copies the views into ``hand_off/xru_eco/`` and ``hand_off/xru_b_eco/``. ``make eco-checks`` runs the project's checks on both ECO layouts: clocks, trunk, power, scan shift, the reset state with the sequence registers, views, B's pins and its spare list against A's, B's ECO netlist proved equal to A's, the remaining pool's reach and the layer comparison with release 1.3's GDS. ``make eco-sources`` applies the patches in ``eco/`` to copies of ``rtl/``, ``model/`` and ``tb/`` under ``build/eco/src/``. ``make eco-function`` runs the sign-off command's lock, design, bench, coverage and mutant checks on them, ``make eco-probes`` the project's probes on the patched RTL, and ``make eco-reference`` builds the ECO configurations' reference netlist. ``make picture-eco`` and ``make picture-eco-b`` draw the ECO layouts with the used spares and the touched nets.

``make signoff`` builds both release 1.3 layouts at 8 threads, stops unless their final DEFs have release 1.3's SHA-256, makes both ECO layouts and their views, and then runs the four sign-offs side by side, each with the project's checks that read its layout, on cores of its own (A on 0-3, B on 4-7, A's ECO on 8-11, B's ECO on 12-14), with their logs in ``build/signoff-logs/``. In run 23 it took 59 minutes for all four configurations on the machine's 15 cores, the four parts 42 to 52 minutes each side by side, after 7 minutes of builds.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Figures of both ECO layouts from run 23, on the release commit d3f3957, at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - A, ECO 1
     - B, ECO 1
     - measured by
   * - core clock, setup slack
     - at least 0
     - +0.361 ns
     - +0.362 ns
     - sign-off, func
   * - hold slack, fast corner, both modes
     - at least 0
     - +0.048 ns
     - +0.037 ns
     - sign-off
   * - cells added, removed, resized, moved against release 1.3
     - 0 each
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - sign-off, frozen
   * - nets rerouted
     - at most 75 (the patch's 71 and 4 for an antenna repair)
     - 71
     - 71
     - sign-off, frozen
   * - pins, outline, TopMetal1 and TopVia1
     - unchanged
     - unchanged
     - unchanged
     - sign-off, frozen
   * - masks changed
     - metal and vias alone
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4
     - ``make gds-layers``
   * - DRC, router and kit deck; LVS
     - no violation; match
     - 0 and 0; match
     - 0 and 0; match
     - sign-off
   * - antennas
     - none, repaired by pool diodes or layer changes alone
     - 0, no repair needed
     - 0, no repair needed
     - ECO stage, sign-off
   * - ``clk`` insertion delay (hand-off figure)
     - at most 2.35 ns (release 1.3's target), B within 0.15 ns of A
     - 2.072 ns (2.072 ns before the ECO, read the same way)
     - 2.095 ns (+0.023 ns)
     - ``make eco-checks``
   * - ``log_clk`` insertion delay (hand-off figure)
     - at most 2.7 ns
     - 1.987 ns
     - 1.677 ns
     - ``make eco-checks``
   * - skew between the trunk's regions, slow and fast
     - at most 0.30 ns
     - 0.210 and 0.069 ns
     - 0.281 and 0.118 ns
     - ``make eco-checks``
   * - full load and idle standard-cell power
     - at most 29.7 (A) and 29.8 mW (B); idle at most 15%
     - 28.67 and 1.583 mW
     - 29.17 and 1.583 mW
     - ``make eco-checks``
   * - static IR drop
     - at most 3% per rail
     - 0.26%
     - 0.33%
     - sign-off
   * - scan chains
     - release 1.3's sixteen, B's equal to A's
     - 16, the new registers on none
     - 16, A's
     - ``make eco-checks``
   * - compared response, sustained workload
     - 8,960 Mb/s
     - 8,963 Mb/s
     - 8,963 Mb/s
     - bench, patched
   * - coverage of the patched RTL, lines and branches
     - 90%
     - 100.0% and 99.7%
     - same RTL and bench
     - sign-off
   * - mutants of the patched RTL caught, all and control
     - 85% and 70%
     - 29 of 30, 18 of 20
     - same RTL and bench
     - sign-off
   * - faults planted in the new logic
     - each caught
     - 4 of 4
     - same RTL and bench
     - sign-off, faults
   * - setup slack at the log memory's changed data pins
     - at least 0
     - at least 1.246 ns
     - at least 0.686 ns
     - the layout tool's extraction, run record

The clock and trunk figures of the ECO layouts come from views extracted from a database read back from the DEF, which segments wires differently from the flow's database. They are the ECO layouts' hand-off figures (the integration notes, "Clocks and modes"). Release 1.3's layouts read back the same way give the same ``clk`` insertion and trunk skew (the run record of release 1.4, "Project checks on the ECO layouts"). For the other rows of release 1.3's table below, run 23 records no new figure for the ECO layouts. Run 23's project checks passed on both, among them the clock check with its unit gates and gated flops, and the frozen check holds the cells to release 1.3's.

What ECO 1 left open is listed with the other open items in the README.

Release 1.3 (clock trunk)
-------------------------

Release 1.3 is commit bf3aab4. It plans the top of ``clk``'s clock tree from the floorplan in both steppings: a port buffer at the ``clk`` port's foot, a spine buffer and one fixed branch buffer for each region of the floorplan, with the unit gates on their branch nets and the SRAM rows driven directly (``flow/clock_trunk.tcl``, the specification's "Clock trunk"). Insertion delay and idle power no longer depend on the tree builder's choice for a placement, and B's idle power is back within release 1.1's figure. The RTL, constraints, scan chains, outlines and spare pool are those of release 1.2, and A's global placement is release 1.2's.

Run 22 was one ``make signoff SIGNOFF_ARGS=--record`` of the release commit in a fresh clone, with both steppings, followed by ``signoff run signoff/xru.toml --release`` and ``signoff run signoff/xru_b.toml --release`` on the same build (the run record "Release 1.3: the clk trunk and run 22"). The commits after it on main change only documents, run records and pictures. Run 23 rebuilt both release 1.3 layouts with run 22's SHA-256 and signed them off again. Both routed layouts rebuild bit for bit from the release commit at the Makefile's 8 threads, and the run record gives the SHA-256 of each final DEF.

Verdicts of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Stepping A is signed off. For ``xru`` the sign-off command gave SIGNOFF PASS, its release run SIGNOFF PASS as well, and every project check passed on the same layout: floorplan and scan targets, clocks, the trunk check at both corners and its rejection of a moved and a swapped trunk, idle power, scan shift, the four-state reset check, the read-back of the hand-off views, the spare reach and its rejection of a layout without two groups, the spare clock list's rejection of full nets, the seed write check, the state probe, the record deadline probe, the refusal probe and the failing-beat enable bench.

Stepping B is signed off in the same run. For ``xru_b`` the sign-off command gave SIGNOFF PASS, with the frozen check against A's routed database, its release run SIGNOFF PASS as well, the equivalence checker proved B's routed netlist equal to A's, and every project check passed, B's trunk check, its placed utilization of 48.09%, its pins against A's and its spare list against A's included. B's ``clk`` insertion delay is 2.024 ns against A's 2.008 ns, and its idle power 1.583 mW against release 1.1's 1.81 mW.

.. list-table::
   :header-rows: 1

   * - configuration
     - 1.3 (run 22), recorded
     - 1.3, release run
   * - ``signoff/xru.toml`` (stepping A)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff/xru_b.toml`` (stepping B)
     - SIGNOFF PASS, 30 passed, frozen against A included
     - SIGNOFF PASS, 31 passed

The RTL is frozen at commit 5caa9d5, with 384 chains, and release 1.3 did not change it. The lock check has nothing to compare in a fresh clone. In the project's own checkout it passed on the release commit, the locked testbench, model and limits included.

Trunk, spares and stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk check (``make check-trunk``, ``make check-trunk-b``) rebuilds each stepping's plan from its own floorplan and holds the routed layout to it at both corners. Every trunk cell must be at its place and size and drive its planned branch, the four register regions' mean arrivals must be within 0.30 ns of each other (0.212 ns in A and 0.269 ns in B at the slow corner), and the SRAM clock pins must be at least 0.30 ns ahead of the registers' mean. ``make check-trunk-fails`` must see it reject a layout with a trunk buffer moved and one with two branches swapped.

The spare pool is 36 groups of unused cells, 523 cells and 5,913 um² with their tie cells, at the same places in both steppings (``flow/spare_pool.tcl``, made by ``make spare-plan``). Every logic cell has each logic kind within 300 um and a spare flop, clock gate, leaf buffer and stronger buffer within 600 um, measured around the SRAMs. The lists are committed in ``hand_off/``, with, for each group of spare flops, the nearest gated clock nets that have room for one more load, and the integration notes say what a metal-only change may touch.

B is a scripted change on A's routed database (``flow/outline_b.tcl``, ``flow/settings_b.tcl`` and ``stepping_b.mk``), with its own sign-off configuration, ``signoff/xru_b.toml``. Its core is 4,286 sites wide, the width that brought its placed design to 48% in release 1.0 (``make b-width``, derived in the specification), and it stays so because the chip's floorplan holds it. It starts from A's routed netlist rather than the stitched one, because A's repairs after the tree rebuild some logic and B must keep A's logic for the frozen check, and it keeps A's spares where A placed them. Its outline stage takes off A's trunk with the rest of the tree, and its tree stage plans B's own trunk on B's floorplan. B's own repairs keep logic. The sign-off command's own equivalence check takes A's routed netlist as B's reference, and the equivalence checker proves B's routed netlist equal to A's in ``make signoff``, with no value taken as don't-care.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Figures are at the slow corner (1.08 V, 125 C) unless stated. Every figure comes from run 22, on the release commit bf3aab4, for release 1.3's layouts, which run 23 rebuilt bit for bit. The clock figures are the hand-off figures of these layouts (the integration notes, "Clocks and modes").

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - stepping A
     - stepping B
     - measured by
   * - core clock, setup slack
     - 140 MHz, at least 0
     - +0.361 ns
     - +0.362 ns
     - sign-off, func
   * - hold slack, fast corner, both modes
     - at least 0
     - +0.048 ns
     - +0.037 ns
     - sign-off
   * - stop-on-fail, take to the record's second word
     - at most 8 cycles
     - at most 8 edges for 25,186 records, 894 of them pattern starts
     - same RTL
     - ``make log-probe``
   * - compared response, sustained workload
     - 8,960 Mb/s
     - 8,963 Mb/s
     - 8,963 Mb/s
     - bench, ``+test=workload``
   * - clock insertion delay, clk and log_clk
     - at most 2.7 ns
     - 2.008 ns and 1.939 ns
     - 2.024 ns and 1.623 ns
     - ``make check-clocks``
   * - unit gates near the clock root
     - at most half the insertion delay
     - 10 of 10 (the latest at 0.788 of 2.008 ns)
     - 10 of 10 (the latest at 0.682 of 2.024 ns)
     - ``make check-clocks``
   * - ``clk`` insertion delay, release 1.3
     - at most 2.35 ns, B within 0.15 ns of A
     - 2.008 ns
     - 2.024 ns (+0.016 ns)
     - ``make check-clocks``
   * - skew between the trunk's regions, slow and fast
     - at most 0.30 ns
     - 0.212 and 0.076 ns
     - 0.269 and 0.101 ns
     - ``make check-trunk``
   * - clock buffers above the gates, idle
     - at most run 20's (0.891 and 0.960 mW)
     - 0.755 mW
     - 0.721 mW
     - ``make power-split``
   * - full load, release target
     - at most 29.7 (A) and 29.8 mW (B)
     - 28.67 mW
     - 29.17 mW
     - ``make check-power``
   * - idle standard-cell power
     - at most 15% of full load
     - 5.5% (1.58 of 28.67 mW)
     - 5.4% (1.58 of 29.17 mW)
     - ``make check-power``
   * - flops behind clock gates
     - at least 90%
     - 99.0% with the 11 spare flops, 99.2% without
     - 99.0% and 99.2%
     - ``make check-clocks``
   * - static IR drop
     - at most 3% per rail
     - 0.26% (worst rail)
     - 0.33% (worst rail)
     - sign-off
   * - utilization, placed after the scan swap
     - 42% (A), 48% (B), each +- 0.3
     - 42.21% with the spare pool (42.04% without)
     - 48.09% (47.90% without)
     - ``make check-floorplan``
   * - gcell edges over capacity at global route
     - (no limit)
     - 3
     - 3
     - the router
   * - scan chains
     - 16, within 5%
     - 16 of 379 to 380 flops
     - 16 of 379 to 380 flops, A's chains
     - ``make check-floorplan``, ``make scan-shift``
   * - DRC, router and kit deck
     - no violation
     - 0 and 0
     - 0 and 0
     - sign-off
   * - LVS
     - match
     - match
     - match
     - sign-off
   * - cells
     - about 31,000 placed (plan)
     - 34,748 after synthesis, 43,992 routed (523 of them spare cells)
     - 44,045 routed (523 spare cells)
     - synthesis, sign-off
   * - coverage, lines and branches
     - 90%
     - 100.0% and 99.7%
     - same RTL and bench
     - sign-off
   * - spare reach, logic and clock kinds, around the SRAMs
     - 300 um and 600 um
     - 279.6 um and 560.1 um
     - 280.1 um and 560.1 um
     - ``make check-spares``
   * - spare cells
     - 3,000 to 7,500 um²
     - 523 cells, 5,913 um², ties included
     - the same cells at A's places
     - ``make check-spares-match``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - same RTL and bench
     - sign-off

B's figures come from the same checks under names that end in ``-b`` (``make check-clocks-b`` and so on), and ``make check-pins-b`` also holds every pin of B to A's place and order.

The core of stepping A is 2,339.04 by 1,462.86 um and its die 2,359.12 by 1,484.20 um. Stepping B gives up 281.76 um (587 sites) at the east edge, which leaves a core of 2,057.28 by 1,462.86 um and a die of 2,077.36 by 1,484.20 um.

Power of releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power at the typical corner with the testbench's sustained workload, from ``make check-power`` and ``make check-power-b`` on the routed layouts. Release 1.1's targets were 15% below release 1.0 at full load and 20% below in idle, and releases 1.2 and 1.3 had to keep them.

.. list-table::
   :header-rows: 1

   * - window
     - A, 1.1 (run 20)
     - A, 1.2 (run 21)
     - A, 1.3 (run 22)
     - B, 1.1 (run 20)
     - B, 1.2 (run 21)
     - B, 1.3 (run 22)
   * - full load
     - 28.87 mW
     - 28.87 mW
     - 28.67 mW (target at most 29.7)
     - 29.27 mW
     - 29.17 mW
     - 29.17 mW (target at most 29.8)
   * - idle
     - 1.643 mW
     - 1.683 mW
     - 1.583 mW (target at most 1.86)
     - 1.743 mW
     - 1.863 mW
     - 1.583 mW (target at most 1.81)
   * - clock buffers above the gates, idle
     - 0.891 mW
     - 0.916 mW
     - 0.755 mW (at most run 20's)
     - 0.960 mW
     - 1.087 mW
     - 0.721 mW (at most run 20's)

Release 1.0 (run 19) drew 34.97 and 2.333 mW in A and 35.07 and 2.273 mW in B. With the planned trunk of release 1.3 both steppings are 0.23 to 0.28 mW below their figures. The trunk's twelve cells draw 0.50 mW in A and 0.51 mW in B in idle, the SRAM rows' three branch buffers included, which count with the ungated sinks. The spares themselves draw about 0.1 uW.

Release 1.2 (spare cells)
-------------------------

Release 1.2 is commit 1aca3f5. It adds a pool of spare cells to the base layers of both steppings, so that a later release can be a change of metal and vias alone on its routed layouts. Its run is run 21 (the run record "Release 1.2: spare cells and run 21"): a ``make signoff`` of commit fa552a6, whose last check was mended in 1aca3f5 without changing the layouts. In release 1.2 B missed its idle figure (1.863 mW against 1.81 mW, in the power table above) because the tree builder ran B's trunk through a branch point at the foot of the pin window. Release 1.3's planned trunk closed it. Its other figures are those of run 21 in the run table and the run record.

.. list-table::
   :header-rows: 1

   * - configuration
     - 1.2 (run 21), recorded
     - 1.2, release run
   * - ``signoff/xru.toml`` (stepping A)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff/xru_b.toml`` (stepping B)
     - SIGNOFF PASS, 30 passed, frozen against A included
     - SIGNOFF PASS, 31 passed

Release 1.1 (power)
-------------------

Release 1.1 is commit 9f15951, and its run is run 20 (the run record "Release 1.1: power recovery and run 20"). It lowers full-load and idle standard-cell power on both steppings, on release 1.0's outlines and with no port's behaviour changed, to the targets given with the power table above. The savings come from clocking the registers that only failing beats use on failing beats alone, from two gates on the sequencer's registers that open only when one of them changes, and from a clock tree stage that takes delay chains out of the branches that run in idle and sizes the tree's buffers to their loads. The specification describes each. Its other figures are those of run 20 in the run table and the run record.

.. list-table::
   :header-rows: 1

   * - configuration
     - 1.1 (run 20), recorded
     - 1.1, release run
   * - ``signoff/xru.toml`` (stepping A)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff/xru_b.toml`` (stepping B)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

Release 1.0
-----------

Release 1.0 is commit bdc19aa, and its run is run 19 (the run record "Release 1.0: B's outline, the seed channel, refused starts and run 19"). It is the first release, with both steppings. B's core width of 4,286 sites is the width that brought B's placed design to 48% in this release (``make b-width``), and it has stayed so since. Its power is given below the power table above, and its other figures are those of run 19 in the run table and the run record.

.. list-table::
   :header-rows: 1

   * - configuration
     - 1.0 (run 19), recorded
     - 1.0, release run
   * - ``signoff/xru.toml`` (stepping A)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff/xru_b.toml`` (stepping B)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
