Release 1.8: the log FIFO's core side at a core reset, runs 30 to 32
====================================================================

Release 1.8 mends two faults of the log FIFO's core side at a core reset (design review rows 87 and 88), in
``rtl/`` and in ECO 1's patch. The mends add registers and move many registers to new reset nets, so the three
layouts are new runs from the patched RTL, built as in release 1.6. Run 30 was a ``make signoff
SIGNOFF_ARGS=--record`` of commit e3601ec, stopped after its sign-off verdicts, run 31 the same of commit
b5cd1c6, whose B part was stopped after its slack check failed, and run 32 the build of commit 98ba3f4 in a
fresh clone with B's part of ``make signoff``.

The faults and their tests
--------------------------

``tb/xru_corner_probe.sv`` has a case for each fault (``make corner-probe``). ``handover_reset`` sends 248
failure records, then a counter record across the pointers' wrap (log words 496 to 528), holds ``log_ready``
low after its first two words, offers failing beats of a new pattern and lowers ``rst_n`` at 10% to 90% of a
cycle while a pointer request is up, synchronized and not acknowledged. ``write_port_reset`` puts the counter
record in rows 0x18 to 0x38 with two words out, writes failure records behind it and lowers ``rst_n`` at 10% to
90% of a cycle during a write. Both cases fail on release 1.7's RTL, with and without the patch::

    handover 10%: a record of 16 words from a0000000 still open on the east port      (all five phases)
    write port 30%: rst_n fell at 12200.832 ns during a write of address 39, and a log memory pin changed
      before the next clk edge: enable 0 address 00 data c0020010 at 12200.832 ns    (all nine phases)

On the mended RTL both pass on both RTL versions, at 7.14 and 6.66 ns, with the counter record whole and
nothing after it.

The first form of the mends failed the corner probe's assertions at the first ``clk`` edge of every case: the
record builder and the log FIFO's core side now take their reset only at an edge, so their state is unknown
until the power-up reset has reached them, and their assertions now wait for that reset as the sequencer's do.
The log probe's reset test then failed with seven chain words "written with no failing beat waiting", the
words that the core side still writes in the edges before its own reset; its reset probe now follows the
pointer request, which clears at once, to the write port's reset. The bench passes 16 of 16, and the mutant run
catches 28 of 30 and 19 of 20 in control logic. One survivor is new: ``u_log_edge_reset.edge_rst_n`` stuck at 1
at the input of its scan bypass mux. The corner probe's ``test_mode_resets`` checks every reset net against the
ports in scan test with the clocks stopped, and it fails on a copy of the RTL with that input tied off::

    CORNER PROBE FAIL case=test_mode_resets: 6 failures

Trial layouts
-------------

The first layouts of the mended RTL were built in the working tree (A, the grade, then B), and sign-off's
slack and clocks checks ran on A and the grade. The grade passed both (+0.216 ns setup, +0.055 ns hold) with
no cell sized by its ECO stage, whose list of four cells named instances of release 1.7's synthesis, so the
list was emptied (commit 3ac9a3e). A's clocks check failed there on the same item as in run 30 below, which was
read only after run 30 had found it.

Run 30
------

Run 30 was ``make signoff SIGNOFF_ARGS=--record`` of commit e3601ec in a fresh clone, from 03:56, started with
``HOME`` unset. CI ran beside it on a clean clone of the same commit, on cores 8-14, and passed 27 of 27.

::

    SIGNOFF FAIL xru (not signed off): 28 passed; failed: lvs, clocks
    SIGNOFF FAIL xru_b (not signed off): 30 passed; failed: lvs
    SIGNOFF FAIL xru_150 (not signed off): 29 passed; failed: lvs
    fail port_skew/func/slow_1p08V_125C/clk: 0.62456 ns (at most 0.5), u_cmd.pm_ready$_DFF_PN0_/CLK at 1.033,
      mean 1.658; 1 of 435 port registers over                                       (and in shift, limit 0.6)
    error run: magic exited with -11: Switching to BOX tool.                          (lvs, all three)

In A's new layout only eight registers stood in the north region, and with eight or fewer the north delay tap
drove them directly, so ``u_cmd.pm_ready`` came early. A's settings now hand the tap to the tree builder, as
B's and the grade's did (commit 7f202a7). The LVS extraction crashed because the run had no ``HOME``: the
extractor, started by hand with the kit's startup file and a script that only prints a line, exits with a
segmentation fault (139) without ``HOME`` and ends normally with it. Runs 31 and 32 ran with ``HOME`` set. Run
30 was stopped at 05:35, during its project checks. Its grade layout is release 1.8's (same final DEF).

Run 31
------

Run 31 was ``make signoff SIGNOFF_ARGS=--record`` of commit b5cd1c6 in a fresh clone, from 05:15, with A's
rebuilt layout and views.

::

    SIGNOFF PASS xru: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS xru_150: 30 passed; not applicable: frozen, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.005508 ns (at least 0), g_slice[4].u_slice.s2_candidate[17]$_DFF_PN0_/Q
      to g_slice[4].u_slice.s3_index_valid[2]$_DFF_PN0_/D; 1 of 12841 endpoints miss        (B, slack)

B's path starts with two ``sg13g2_inv_1``, the first (``rebuffer18496``) driving 82 fF across 530 um at a slew
of 0.52 ns. B's ECO stage now sizes them to ``sg13g2_inv_4`` and ``sg13g2_inv_2`` by name (commit 98ba3f4),
and sign-off's slack check on the rebuilt B passed 36 of 36 (+0.185 ns setup, +0.076 ns hold). B's part of run
31 was stopped at 05:48, after its slack check, since its layout was no longer the release's.

A's and the grade's parts ran from 05:30, A on cores 0-4 (102 minutes) and the grade on 5-9 (87 minutes),
beside run 30's last checks and run 32's builds, and every project check of both passed.

Run 32
------

Run 32 built commit 98ba3f4 in a fresh clone (``make all`` and ``make b``) from 06:00 and ran B's part of
``make signoff`` (``make signoff-b SIGNOFF_ARGS=--record``) on cores 10-14. A's final DEF equals run 31's.

The builds took 15 minutes, and B's part ran from 06:15 to 07:50 beside run 31's last checks, the release
runs of A and the grade and CI.

::

    SIGNOFF PASS xru_b: 31 passed; not applicable: levels, faults, record

Sign-off's frozen check held B's logic, ports and pin order to A's, and every project check of B passed,
among them the pins against A's and the equivalence checker's proof of B's routed netlist against A's
(``Verdict: EQUIVALENT``).

Final DEFs (SHA-256)::

    A      d33d3d0430fe1ef2eecda219a3279b072cc2d9c95b131e8c4a30f9ed80c5cd8b   (runs 31 and 32)
    B      e44a472c89fa769e47b48790568b923e6baf38dd93356c3a85ca884e6a8dd95f   (run 32)
    grade  3228ec272128ede94a4084cdcba54d10d30b65cf42ae90c93dd23336f6d326a7   (runs 30 and 31)

Sign-off figures of runs 31 (A and the grade) and 32 (B):

===========================  ==============  ==============  ==============
figure                       A               B               grade
===========================  ==============  ==============  ==============
setup, slow                  +0.337 ns       +0.185 ns       +0.216 ns
hold                         +0.030 ns       +0.076 ns       +0.055 ns
workload                     8,963 Mb/s      8,963 Mb/s      9,609 Mb/s
IR drop, VDD and VSS         0.38%, 0.22%    0.25%, 0.20%    0.27%, 0.20%
power on the workload        36.50 mW        36.58 mW        39.14 mW
coverage, lines, branches    100%, 99.7%     100%, 99.7%     100%, 99.7%
mutants, all and control     28/30, 19/20    28/30, 19/20    28/30, 19/20
DRC markers                  0               0               0
===========================  ==============  ==============  ==============

Every project check that ``make signoff`` runs passed on all three layouts. From their logs::

    pass utilization 42.19% (cells 689309 um2, macros 754327 um2), target 42.0% +- 0.3          (A)
    pass utilization 48.14% (cells 694336 um2, macros 754327 um2), target 48.0% +- 0.3          (B)
    pass utilization 48.08% (cells 692527 um2, macros 754327 um2), limit 49.25%                (grade)
    pass clk insertion delay 1.890, 1.951 and 1.905 ns; log_clk 2.017, 1.608 and 1.825 ns    (A, B, grade)
    pass skew between regions, slow: 0.264, 0.271 and 0.106 ns; fast: 0.086, 0.092, 0.035 ns
    pass idle standard-cell power 1.683, 1.633 and 1.758 mW; full load 28.370, 28.470 and 30.210 mW
    pass spare reach, worst 280.1, 280.1 and 280.1 um (bound 300) and 560.0, 560.0 and 560.1 um (bound 600)
    Spare access: 1162 pins on 404 spare cells, 1135 usable, 27 not usable                  (A)
    Spare access: 1162 pins on 404 spare cells, 1136 usable, 26  not usable                  (B)
    Spare access: 1162 pins on 404 spare cells, 1162 usable, 0 not usable                   (grade)
    Verdict: EQUIVALENT                                        (A's and the grade's placed netlists; B)
    CORNER PROBE PASS, all nine cases on both RTL versions at 7.14 ns (A's part), on the patched RTL at 6.66 ns (grade's)

The grade's SRAM clock pins lead their own capturing registers by at least 0.952 ns (slow) and 0.376 ns
(fast), and the registers' mean by at least 0.961 and 0.382 ns. The grade's idle power, 1.758 mW, is 0.022 mW
under its limit.

Release runs
------------

After runs 31 and 32 the checkouts moved to the release commit f935e7f, which adds the record lines of both
runs, and ``signoff run signoff/NAME.toml --release --out build/release-NAME`` ran for A and the grade on run
31's build and for B on run 32's build, each on its lane's cores:

::

    SIGNOFF PASS xru: 31 passed; not applicable: frozen, levels, faults          07:18 to 07:49, cores 0-4
    SIGNOFF PASS xru_150: 31 passed; not applicable: frozen, levels, faults      07:18 to 07:50, cores 5-9
    SIGNOFF PASS xru_b: 32 passed; not applicable: levels, faults                07:41 to 08:23, cores 10-14

Each ``record`` check found its 28 record lines equal to the recorded run's. Each ``drc`` check notes that the
kit's extra rules were not run, since the sign-off command leaves them out of a release of over 10,000 cells;
runs 31 and 32 ran them with no marker.

CI
--

On a clean clone of commit e3601ec, CI passed 27 of 27 on cores 8-14 from 03:56 to 04:41, and on a clean
clone of the release commit f935e7f 27 of 27 on cores 10-14 from 07:19 to 07:58.

The routed picture in the README (``runs/xru_routed.png``, ``make picture-routed``) is of A's layout of runs 31
and 32, drawn from the same final DEF in the working tree.
