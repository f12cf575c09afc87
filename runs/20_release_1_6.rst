Release 1.6: six RTL mends, runs M1 to M11, runs 26 to 28
=========================================================

Release 1.6 mends six faults of the RTL (design review rows 80 to 86) in ``rtl/`` and in ECO 1's patch. The
mends add registers, so the three layouts of the release are new runs from the patched RTL: stepping A at
7.14 ns, stepping B from A's routed netlist, and the 150 MHz grade at 6.66 ns. Runs M1 to M11 are the layouts
made on the way, each a whole flow of the layouts that changed (two to five minutes each at 8 threads), with
the project's checks that the change concerned. Run 26 was a ``make signoff SIGNOFF_ARGS=--record`` of commit
7ba23db, stopped after 40 minutes, run 27 the same of commit c739646, and run 28 the build of the release commit
3ae749e with the grade's part of ``make signoff``.

The faults and their tests
--------------------------

``tb/xru_corner_probe.sv`` has one case for each fault (``make corner-probe``). Each failed on the RTL
before the mends::

    log_rst_n fell at 404.124 ns, 10% into the cycle, with a beat on offer, and cap_ready went to 0 at
      404.124 ns, before the next clk edge at 410.550 ns                          (all nine phases)
    seed: rst_n fell at 204.204 ns, 10% into the cycle, and a memory pin changed before the next clk edge
    offset 35: dump 1 written whole and discarded, and after the log reset came a counter record that no
      dump asked for: a0020000 00000000 00000000 ...      (with the tags: the next dumps numbered one high)
    j = 0: taps data word taken at edge 51, fill from edge 52 gave ... a mask of neither tap value
    take 3 came 6 edges after the first, expected 4; takes at 0 1 2 6 7 8 12 13 14 ...
    .../xru_sequencer.sv:226: [ProcAssertFail] concurrent assertion failed            (scan shift)

On the mended RTL every case passes on both RTL versions, at 7.14 and 6.66 ns. The first form of the mends
failed two of the sequencer's assertions at the first two ``clk`` edges of every case: the sequencer now
takes the core reset two edges after ``rst_n``, and the assertions also wait for that reset. The bench passes
16 of 16 on both RTL versions. The log probe failed once in its reset test (140 chain words "written 9 to 88
edges after their take") because the bench stops waiting for beats when it asserts a log reset, while the
core side now takes beats for two or three more edges and drops their records; a second probe bound into
the log FIFO now clears the wait list when ``link_rst_n`` falls, and the test has 2,484 chain words within 8
edges and none late.

Layouts
-------

Setup is at the slow corner and hold the worst of both corners, from the flow's own extraction. Region skew
is the trunk check's, slow and fast, and utilization the floorplan check's, with the spare pool.

====  ======================================  ==============  ==================  =============  ============================
Run   Change                                  Layout          Setup / hold        Region skew    Finding
====  ======================================  ==============  ==================  =============  ============================
M1    the six mends, taps held per fill       A               +0.287 / +0.085 ns  n/a            grade stopped at scan stitch
M2    reset ports with input delays           grade           -0.113 / +0.106 ns  n/a            log reset's 6.0 ns bound
M3    both reset delays on ``clk``            A               +0.198 / +0.068 ns  0.414 ns       north region early
M4    north delay buffer in A and B           A, B            n/a                 0.281, 0.322   B over 0.30 ns
M5    tree builder's root kept below it       A, B            +0.300 / +0.087 ns  0.210, 0.274   grade idle 1.798 mW
M6    ``pm_ready`` without its own flop,      all             +0.298 / +0.086 ns  0.253, 0.357   A 42.38%, B 48.33%
      grade branch buffers ``sg13g2_buf_8``
M7    TAPS word held during a fill            A (placed)      n/a                 n/a            A 42.31%
M8    schedule write valid from the head      A (placed)      n/a                 n/a            A 42.30%
M9    synthesis at high effort, B's tap       all             +0.294 / +0.091 ns  0.189, 0.172   A's spare reach 455.9 um
      feeds the tree builder
M10   A's strip band within spare reach       A, B            +0.326 / +0.081 ns  0.172, 0.154   passed
M11   grade's tap feeds the tree builder      grade           +0.227 / +0.067 ns  0.177          passed
====  ======================================  ==============  ==================  =============  ============================

M1's grade stopped at scan stitching on two unconstrained endpoints, the first stages of the new reset
synchronizers, which sample ``rst_n`` and ``log_rst_n`` as data. Both reset ports got an input delay. In M2
the log reset's was on ``log_clk`` at 40% of 10 ns, and because port delays count from the mean clock
arrival, its path to ``u_link_reset.first_stage`` missed the grade's 6.0 ns bound by 0.113 ns; both now count
on ``clk`` at 40% of its period, like the test ports.

M3's A had the north clock region, 70 registers behind a small branch buffer, 0.41 ns ahead of band west's
mean. The grade's delay buffer (``trunk_delay_taps``) went into both steppings' settings (M4), where it took
the place of the tree builder's root below it and gained only 0.13 ns; keeping that root (M5) brought A to
0.210 ns and B to 0.274 ns. The grade's idle power was 1.798 mW against its limit of 1.78 mW: the reset
synchronizer of the command unit and the sequencer and a flop that held ``pm_ready`` low until that unit's
reset had passed were new ungated registers (6.5 uW each, per instance). ``pm_ready`` now takes the unit's
reset as data, and the grade's band east and seed branch buffers became ``sg13g2_buf_8`` (21.7 against 11.7
uW of internal power each): 1.768 mW (M6).

In M6 A placed at 42.38% and B at 48.33%, over 42.0 and 48.0 +- 0.3. The taps mend had registered the taps at
each fill's start, 64 flops and muxes; the TAPS data word now waits while a fill starts or runs (M7, 42.31%).
That hold put the fill's start into the schedule memories' enable path through the command unit's ready,
which synthesis then had as its latest path; the schedule write takes the head directly (M8, 42.30%, cells
693,143 um2, about 100 um2 over). Against release 1.3's placed design the difference is in the synthesized
logic, the counter tags being made by synthesis now and not by spare cells. Synthesis at high effort gives
1,241 fewer cells and 5,567 um2 less area with the clock still met by its estimate (M9): A 42.15%, B 48.12%,
grade 47.95%, and the grade's idle power 1.648 mW. In M6 B's north region held three sinks, one a register,
driven directly by the delay buffer, 0.36 ns early; B's buffer now feeds the tree builder
(``trunk_delay_tap_trees``).

CI on M9 failed the spare reach check of A: the timing repair put an inverter of a scan path in the band of
the strip that A keeps, at (2202.7, 323.2) um, 455.9 um from the nearest nand2 spare. That band is blocked now
above and below the rows in which every logic kind lies within 280 um of its far edge, 810 to 1,030 um on A
(M10), and A's worst logic reach is 280.2 um.

Run 26
------

Run 26 was a recorded ``make signoff`` of commit 7ba23db (M9's layouts) in a fresh clone. Every check of A and
B passed up to and including the mutants, among them the crossings with the new reset synchronizers, and the
grade's clock check failed::

    fail port_skew/func/slow_1p08V_125C/clk: 0.74634 ns (at most 0.5), u_cmd.pm_ready$_DFF_PN0_/CLK at 0.982,
      mean 1.728; 1 of 434 port registers over
    fail slew/func/typ_1p20V_25C: 155.29 ps (at most 150), u_cmd.pm_ready$_DFF_PN0_/CLK; 3 of 6070 pins over

``pm_ready``, a port register, had come into the north region of the grade, whose delay buffer drove its
sinks directly. The grade's buffer now feeds the tree builder too (M11): sign-off's clock check passed 16 of
16 on M11 alone, and the idle power is 1.718 mW. Run 26 was stopped after 40 minutes, since M10 and M11 had
changed every layout.

Run 27
------

Run 27 was a ``make signoff SIGNOFF_ARGS=--record`` of commit c739646 in a fresh clone (``/work/run27``), from
20:08: builds of 13 minutes, then the three parts side by side on cores 0-4, 5-9 and 10-14. B gave SIGNOFF PASS
(31 passed, frozen against A included) and every project check of B passed. A gave SIGNOFF FAIL with 29 passed,
on the kit deck alone::

    fail rule/pSD.k: 9 of 'Min. pSD area (um2) = 0.25' at (2067.12, 1054.62) in xru, (2067.12, 1062.18) in xru,
      (2067.12, 1069.74) in xru and 6 more

The markers stand at x 2067.12 um, on B's edge, in the rows just above the strip band that A now keeps (M10).
They are listed in ``signoff/pending`` and not traced further yet. The grade gave SIGNOFF FAIL with 29 passed, on
one setup path::

    fail setup/func/slow_1p08V_125C: -0.013366 ns (at least 0), cap_first to u_ingress.admission_open$_DFF_PN0_/D;
      1 of 12836 endpoints miss, by 0.01337 ns in all

The flow's own extraction had that path at +0.23 ns and the path class report, on the views' parasitics, at
+0.10 ns. Its four weakest cells drive 25 to 41 fF at slews up to 0.27 ns; the grade's ECO stage sizes them up
(``eco_resizes``), which the path class report's timer moves to +0.32 ns. Sign-off figures of run 27:

===========================  ==============  ==============  ==============
figure                       A               B               grade
===========================  ==============  ==============  ==============
setup, slow                  +0.235 ns       +0.338 ns       -0.013 ns
hold                         +0.077 ns       +0.072 ns       +0.082 ns
workload                     8,963 Mb/s      8,963 Mb/s      9,609 Mb/s
IR drop, VDD                 0.29%           0.23%           0.32%
power on the workload        36.44 mW        36.39 mW        40.02 mW
mutants, all and control     29/30, 18/20    29/30, 18/20    29/30, 18/20
===========================  ==============  ==============  ==============

From the project's checks of run 27 and of the same layouts built in the working tree::

    pass utilization 42.15% (cells 687750 um2, macros 754327 um2), target 42.0% +- 0.3          (A)
    pass utilization 48.07% (cells 692281 um2, macros 754327 um2), target 48.0% +- 0.3          (B)
    pass clk insertion delay 1.917 ns, log_clk 1.881 ns (A); 1.927 and 1.603 ns (B)
    pass skew between regions 0.172 and 0.057 ns (A); 0.154 and 0.068 ns (B)
    pass idle standard-cell power 1.613 mW is 5.7% of full load (28.270 mW)                     (A)
    pass idle standard-cell power 1.633 mW is 5.8% of full load (28.270 mW)                     (B)

Run 28
------

Run 28 built the three layouts of the release commit 3ae749e in a fresh clone (``/work/run28``, from 21:20 on
cores 5-9). A's and B's final DEFs equal run 27's (SHA-256 ``0c4adaea33667738...`` and ``7ea9044416e478f6...``),
so run 27's verdicts stand for them, and the grade's equals the one built in the working tree
(``c9a27c08859864e7...``). ``make signoff-150 SIGNOFF_ARGS=--record`` then signed off the grade:

Run 28 started its sign-off at 21:40 on cores 5-9, widened to 5-14 at 22:05 when run 27's part of B and CI had
ended there. When this record was written it had passed 17 checks, lock, rebuilt, design, size, structure,
crossings, grid, placement, equiv, antenna, rtl, lvs, parasitics, electrical, slack, corners and power, and was
still running coverage, mutants, DRC and IR drop, with the grade's project checks to follow. Its worst setup path
is now ``g_slice[3].u_slice.s2_candidate[28]`` to ``s3_index[11]`` at +0.093 ns and its worst hold +0.082 ns; the
path from ``cap_first`` to the admission register is no longer among its 20 worst paths. The grade is therefore
not signed off in this release yet.

Not run: the strict antenna deck copy on any layout, B's spare pin survey, and the release runs
(``signoff run --release``) of the three configurations.

CI on a clean clone of the release commit passed 27 of 27 on cores 10-14, beside runs 27 and 28.

