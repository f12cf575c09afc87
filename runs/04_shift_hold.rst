First whole sign-off run: hold in scan shift
============================================

The first whole run of ``signoff run signoff/xru.toml`` read the layout built from the RTL of 04:38, with
the data slew limit of the previous record. It passed placement, routing, antennas, the grid, DRC with the
kit's main and extra rules (no marker), LVS, equivalence, the RTL comparison, crossings, clocks, the SDC
checks and the electrical limits. Slack failed in scan shift alone::

  fail hold/shift/fast_1p32V_m40C: -0.030001 ns (at least 0), u_log_fifo.read_gray[8]$_DFFE_PN0P_/Q to
       u_log_fifo.g_read_gray_sync[8].u_sync.first_stage$_DFF_PN0_/D; 8 of 14861 endpoints miss
  fail hold/shift/typ_1p20V_25C: -0.004141 ns (at least 0), same path; 1 of 14861 endpoints miss

In functional mode the two clocks are asynchronous, and the constraints take hold off every path between
them. In shift the tester runs both clocks in phase and they are timed together, so the Gray pointer and
the handshakes into the synchronizers need hold like any other path. The flow repaired hold with the
functional constraints only and never saw these paths.

A new stage, ``shift_hold``, now follows the post-tree repair. It loads the shift constraints and repairs
hold at both corners with the same 0.1 ns margin. The next whole run met hold in both modes.

==============================  ===============  ===============
Figure                          Without          With shift_hold
==============================  ===============  ===============
hold, shift, fast corner        -0.030 ns        +0.024 ns
hold, func, fast corner         +0.036 ns        +0.024 ns
setup, func, slow corner        +0.697 ns        +0.626 ns
==============================  ===============  ===============

The bench, coverage, mutants, gate-level, power and IR checks did not run in either whole run, because
the testbench did not build in Verilator at the time (``tb/xru_tb.sv`` line 77 used ``tb_random`` before
its declaration), and the goal on ``bench_compared_mbps`` had no figure for the same reason.
