Recorded whole run
==================

The third whole run judged the layout built from the RTL of 05:28, in which ``CHAINS`` had dropped from
512 to 384. The outline shrank with it to 2,310 by 1,444 um, and the flow needed no change: macros, pins,
chains and stripes are all found by query. It ran with ``--record`` and wrote ``runs/signoff.csv``.

Every check passed except IR drop, which could not run::

  error drop/VDD: power.sources: ['TopMetal1', 100.08, 1500.0] lies on no wire of VDD

The supply sources in the sign-off configuration had been printed from the 512-chain layout, whose
stripes ran higher. We printed them again from the final DEF (``make power-sources``) and ran power and IR
alone with ``--record``::

  PASS  ir           2 of 2 items passed, 271 s
        note: static, with ideal supplies: VDD at the 266 points of power.sources; VSS at the 280 points

=================================  ================================  ==========================
Figure                             Result                            Target
=================================  ================================  ==========================
setup, func, slow corner           +0.731 ns                         at least 0
hold, func and shift, fast corner  +0.024 ns                         at least 0
clock insertion delay, slow        1.78 ns (sign-off), 1.83 ns (own)  at most 2.7 ns
clock skew                         0.21 ns (sign-off)
router and deck DRC markers        0 and 0                           0
power at full load                 42.48 mW                          
static IR drop                     0.09% (VDD), 0.07% (VSS)          at most 3%
utilization, routed                45.2%
utilization, placed                43.04%                            42% +- 1.5
gated flops                        98.8%                             at least 90%
idle standard-cell power           5.9% of full load                 at most 15%
scan chains                        16 of 379 to 380 flops            within 5%
=================================  ================================  ==========================

The project's own checks ran on the same layout after sign-off and all passed. The unit gate of the
expander, which had missed the clock check's rule (at most half the insertion delay) in the 512-chain
layout at 1.101 of 2.080 ns, now sits at 0.855 of 1.832 ns. It clocks five flops directly besides its
register gate, so the tree builder balances it against the leaves, and it may miss again when the tree
grows.

The global router still ended with 39 gcell edges over their adjusted capacity (40 tracks), all with free
tracks, as described in the record on overflow. The DRC ran the kit's main and extra rules without
density, which sign-off does not check here.
