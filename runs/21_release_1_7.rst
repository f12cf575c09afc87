Release 1.7: stepping A's fill at B's edge, run 29
===================================================

Release 1.6 left one check of stepping A open: in run 27 the kit deck's DRC found nine markers of the minimum
pSD area (rule pSD.k, 0.25 um2), and the grade's sign-off had not finished. Release 1.7 traces and mends the
markers, and run 29 signs off all three layouts from one build.

The nine markers
----------------

The markers of run 27 were pSD polygons of 0.62 by 0.36 um (0.223 um2), at x 2,066.81 to 2,067.43 um, one
every second row from y 1,031.76 to 1,092.60 um, each across a row's supply rail. In run 27's final DEF the
placement blockages there were::

    PLACEMENT RECT ( 1343910 939670 ) ( 2066740 1096640 )     halo of the east SRAM row
    PLACEMENT RECT ( 2067360 1030340 ) ( 2217360 1474200 )    B's strip above the band that A keeps

With sites every 0.48 um from x = 0, one site, 2,066.88 to 2,067.36 um, stayed open between them from
y 1,030.34 to 1,096.64 um. The fill stage put a lone ``sg13g2_fill_1`` in each of its rows, with no cell on
either side, and the pSD of two such fillers meets across each rail in a piece under the rule's area. No
other blockage ends within a site of B's edge. In B (and the grade, on B's outline) the rows at those heights
end west of the halo, so no site stands east of it.

A KLayout script (not committed) that merges pSD in a window from x = 2,040 to 2,080 um over the whole
height found the same nine polygons under 0.25 um2 in run 27's GDS and none in the GDS of the mended
layout.

The mend
--------

The spare stage (``flow/spares.tcl``), which makes the band's blockages, now also blocks any column narrower
than two sites between them and an earlier blockage (commit d54080c). In A it blocks the one column
(``Spares: ... 1 narrow columns blocked``). A's final DEF then differs from run 27's in 19 fewer fill
components alone; every other component, wire and timing figure is run 27's, and the Liberty views' area falls
by 34.5 um2 (commit c59301c). B's outline stage keeps the new blockage, cut to B's core, where B placed
nothing before either, so B's DEF differs only in that blockage. The grade's final DEF is release 1.6's.

The same commits make ``make signoff`` run B's spare pin survey in B's part, hold each layout's hand-off views
with the rest of its signed layout, and correct two comments of the north delay tap in the settings.

Run 29
------

Run 29 was ``make signoff SIGNOFF_ARGS=--record`` of commit c59301c in a fresh clone (``/work/run29``, build
under ``/var/cache``), from 23:19. The builds took 12 minutes, and the three parts ran from 23:31 side by side:
A on cores 0-4 (75 minutes), the grade on 5-9 (77 minutes) and B on 10-14 (84 minutes). CI ran on a clean
clone of the same commit on cores 10-14 from 23:19 to 23:47 and passed 27 of 27.

Final DEFs (SHA-256)::

    A      bb2d58edb51eae3ffa89e3d1e855180c088a735633ba38df3f99f0e1a18bfc84
    B      6d510af138cad90dda26ffa6b966f42c5098faf477d501efed44582279b0730c
    grade  c9a27c08859864e74a298e58e1cbba3720da8b6856f51a19d73c1ab6969635ad   (run 28's)

The sign-off command's verdicts::

    SIGNOFF FAIL xru (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record
    SIGNOFF PASS xru_b: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS xru_150: 30 passed; not applicable: frozen, levels, faults, record

A's ``drc`` check ran the deck's 862 rules with no marker, and failed on its one other item::

    fail pending/rule/pSD.k: nothing fails under the pending row xru:drc:rule/pSD.k: remove the row

The release commit f2816af removes that row and commits run 29's record lines; A's and B's are unchanged
from run 27's, and the grade's are those of its layout after the ECO stage.

Sign-off figures of run 29:

===========================  ==============  ==============  ==============
figure                       A               B               grade
===========================  ==============  ==============  ==============
setup, slow                  +0.235 ns       +0.338 ns       +0.093 ns
hold                         +0.077 ns       +0.072 ns       +0.082 ns
workload                     8,963 Mb/s      8,963 Mb/s      9,609 Mb/s
IR drop, VDD and VSS         0.29%, 0.24%    0.23%, 0.21%    0.32%, 0.22%
power on the workload        36.44 mW        36.39 mW        40.02 mW
coverage, lines, branches    100%, 99.7%     100%, 99.7%     100%, 99.7%
mutants, all and control     29/30, 18/20    29/30, 18/20    29/30, 18/20
DRC markers                  0               0               0
===========================  ==============  ==============  ==============

Every project check that ``make signoff`` runs passed on all three layouts. From their logs::

    pass utilization 42.15% (cells 687750 um2, macros 754327 um2), target 42.0% +- 0.3          (A)
    pass utilization 48.07% (cells 692281 um2, macros 754327 um2), target 48.0% +- 0.3          (B)
    pass utilization 47.95% (cells 688605 um2, macros 754327 um2), limit 49.25%                (grade)
    pass clk insertion delay 1.917, 1.927 and 1.983 ns; log_clk 1.881, 1.603 and 1.693 ns    (A, B, grade)
    pass skew between regions, slow: 0.172, 0.154 and 0.177 ns; fast: 0.057, 0.068, 0.064 ns
    pass idle standard-cell power 1.613, 1.633 and 1.718 mW; full load 28.270, 28.270 and 31.110 mW
    pass spare reach, worst 280.2, 280.1 and 279.8 um (bound 300) and 560.1 um (bound 600)
    Spare access: 1162 pins on 404 spare cells, 1138 usable, 24 not usable                  (A and B)
    Spare access: 1162 pins on 404 spare cells, 1162 usable, 0 not usable                   (grade)
    Verdict: EQUIVALENT                                        (A's and the grade's placed netlists; B)
    CORNER PROBE PASS, every case on both RTL versions, at 7.14 ns (A, B) and 6.66 ns (grade)

The grade's SRAM clock pins lead their own capturing registers by at least 0.971 ns (slow) and 0.388 ns
(fast), and the registers' mean by at least 0.989 and 0.389 ns.

B's spare pin survey ran in ``make signoff`` for the first time in this release. Its 24 pins out of reach are
all outputs whose trial route meets another net's Metal2 wire (23 shorts, one spacing violation), in the
groups band1, band2, band7 to band9, band12, band14 to band17, band20, band21, band25 and channel4 to
channel6 and channel9. A has 24 as well, as in run 27.

Release runs
------------

After run 29 the checkout moved to the release commit f2816af, and ``signoff run signoff/NAME.toml --release
--out build/release-NAME`` ran for each configuration on run 29's build, each on its lane's cores:

::

    SIGNOFF PASS xru: 31 passed; not applicable: frozen, levels, faults          00:46 to 01:18, cores 0-4
    SIGNOFF PASS xru_150: 31 passed; not applicable: frozen, levels, faults      00:49 to 01:18, cores 5-9
    SIGNOFF PASS xru_b: 32 passed; not applicable: levels, faults                00:55 to 01:23, cores 10-14

Each ``record`` check found its 28 record lines equal to run 29's. Each ``drc`` check notes that the kit's
extra rules were not run, since the sign-off command leaves them out of a release of over 10,000 cells; the
pSD rule is one of them, so run 29's ``drc``, which ran them, is the one that judges the mend.

Stricter antenna deck
---------------------

A copy of the kit's antenna deck in which no diode counts, made at run time outside the repository, ran by
hand in KLayout on the three GDS files of run 29 (01:24 to 01:41, side by side on cores 8-14) and wrote no
marker for any of them. The same copy, run on a test cell made for it (an ``sg13g2_inv_1`` whose input pin
carries a Metal1 wire of 0.2 by 400 um), flagged the cumulative ratio on every metal layer, Ant.b_Metal1 to
Ant.b_TopMetal2. It is not part of ``make signoff`` or CI.

CI
--

On a clean clone of commit 6734ed1, the head with this release's documents, CI passed 27 of 27 on cores 0-7
from 01:24.
