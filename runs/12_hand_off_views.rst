Hand-off views, one corner a run, read back
===========================================

Until run 13 the final stage wrote the abstract, the netlist, one SPEF and one SDC in the session that
had both corners loaded, and each Liberty view came from a run of its own but with nominal parasitics at
every corner. There was no SPEF at the max or min RC corner, no SDC of the shift mode, and nothing read
the views back.

The views now come from make rules that take a routed folder, so both steppings use them. Each corner
gets its own run, with only that corner's libraries and its own parasitics: max RC for slow, nominal for
typical and min RC for fast, formed as sign-off forms them by scaling the reference rules' capacitance by
1.12 and 0.88. The Liberty views are written from the functional constraints without their driving cells.
The netlist leaves out the fill cells. ``make views-check`` reads every view back, and
``make views-check-fails`` must see the same check fail on the faulty views in ``tests/cases``.

Run 14 was ``make all`` followed by those two targets and the project's floorplan, clock, scan shift,
reset state and power checks, in a fresh clone of commit afb744a, with one thread in place of eight. The
layout scripts are those of run 13. Every check passed, and the read-back reported::

  abstract: pass 403 of 403 ports match the layout in direction, use, layer and shape
  slow: pass build/xru/views/xru_max.spef: 0 loaded drivers without parasitics, 0 annotated in part, 42 without load left out
  liberty: pass input hold, fast: least margin 0.128 ns, at scan_in[0] (log_clk)
  liberty: pass input setup, slow: least margin 1.030 ns, at cap_valid (clk)
  liberty: pass output clock to output, slow: least margin 2.234 ns, at omap_valid (clk)
  liberty: pass output hold, fast: least margin 0.158 ns, at log_data[17] (log_clk)
  liberty: pass 121 delay arcs compared across the corners
  liberty: pass slow view: clk tree 1.496 to 1.869 ns, registers in the timer 1.496 to 1.869 ns, mean 1.757 ns
  liberty: pass fast view: log_clk tree 0.655 to 0.811 ns, registers in the timer 0.655 to 0.811 ns, mean 0.740 ns

The other checks, of which the clock check now reads the max RC SPEF and the power check the nominal one::

  pass clk insertion delay 2.022 ns at 5843 sinks, limit 2.7 ns
  pass log_clk insertion delay 2.198 ns at 243 sinks, limit 2.7 ns
  pass idle standard-cell power 2.303 mW is 6.5% of full load (35.270 mW), limit 15%
  SCAN PASS: 16 chains shift cleanly
  RESET STATE PASS: no control output unknown in 200 cycles

The faulty views failed in every part, for example::

  abstract: FAIL port clk is missing from the abstract
  abstract: FAIL supply pin VDD on Metal5, not on TopMetal1 alone
  slow: FAIL tests/cases/view_faults.spef: 3 loaded drivers without parasitics, 0 annotated in part, 2 without load left out: clk u_flop/Q u_tie/L_HI
  liberty: FAIL cap_ready: rising_edge from clk is 5.012, 5.012 and 5.012 ns at slow, typical and fast, not falling
  The view check rejected every faulty view

The first version of the clock tree item compared the views' clock tree arcs with the timer's mean
arrival taken with the constraints' port drivers. On an early database of stepping B it failed, with a
mean of 1.956 ns against a latest arc of 1.947 ns at the slow corner. The timer counted the driver's
delay of about 0.06 ns, which the views leave out by design. The check now measures the arrivals from the
block's pins at the slew that the driver gives them, without the driver's delay and without derates, and
the views' arcs then match the registers' earliest and latest arrivals within 1 ps. The two-port log SRAM
counts as a register of both clocks, so each clock pin is only counted under the clock that reaches it.

Two figures were measured by hand on the same layout. A fast view written from the constraints without
their derates had the same tables as the one written with them, so the views carry no on-chip variation.
With the kit's other rule sets the layout has 1,417, 1,271 and 1,129 pF of net capacitance at max,
nominal and min, against 483 pF with the reference rules.

===================================  ===========================  ===========================
Figure                               Run 13 (337078e)             Run 14 (afb744a)
===================================  ===========================  ===========================
SPEF                                 nominal                      max, nominal and min RC
parasitics under each Liberty view   nominal                      the corner's own
SDC                                  func                         func and shift
views read back                      no                           every view, passed
clk insertion delay, slow            1.955 ns (nominal SPEF)      2.022 ns (max RC SPEF)
log_clk insertion delay, slow        2.129 ns (nominal SPEF)      2.198 ns (max RC SPEF)
setup, slow (flow's last report)     n/a                          +0.921 ns
hold, fast (flow's last report)      n/a                          +0.054 ns
idle standard-cell power             6.5% (nominal SPEF)          6.5% (nominal SPEF)
overflow at global route             2 edges                      2 edges
utilization, placed after swap       41.98%                       41.98%
scan chains                          16 of 379 to 380 flops       16 of 379 to 380 flops
===================================  ===========================  ===========================

The sign-off command did not run on run 14, so its figures are the flow's own.
