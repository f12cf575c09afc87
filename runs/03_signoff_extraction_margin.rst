Slack at sign-off against the flow's extraction
===============================================

After the wire values were corrected, the routed design extracted at +0.386 ns of setup in the flow. The
first quick sign-off run (slack and electrical only) disagreed::

  fail setup/func/slow_1p08V_125C: -0.13842 ns (at least 0), u_record.s3_valid$_DFF_PN0_/Q to
       u_obs_store.g_ring[0].u_memory.u_macro/A_ADDR[1]; 3 of 14320 endpoints miss, by 0.3011 ns in all
  fail port_buffers: 33 ports meet logic with no buffer or pad between: cap_last, log_data[0], ...

Sign-off extracts the slow corner with 12% more capacitance than the nominal rules, and the failing path
had two small cells driving long wires::

  _36939_/Y (sg13g2_nand2_1)    179.06 fF  slew 1.13 ns
  _36942_/Y (sg13g2_a22oi_1)    182.39 fF  slew 2.34 ns

Both nets were inside their Liberty limits, so repair left them. We added port buffers before the tree,
a setup margin of 0.3 ns in every repair and 20% margins on slew and capacitance. The next quick run
passed the ports and moved the miss to a clock gate's enable::

  fail setup/func/slow_1p08V_125C: -0.074774 ns (at least 0), u_ingress.s1_fail[32]$_DFF_PN0_/Q to
       u_record.g_counter_group[4].u_counter_gate.u_cell/GATE; 2 of 14320 endpoints miss

The flow timed the same path at +0.50 ns. The fail and X vectors are broadcast to every slice, and their
drivers had slews of 0.7 to 0.95 ns, where the larger capacitance at sign-off costs most. Repairs now hold
data slews to 0.6 ns, a limit of the flow alone that the constraints do not carry.

=======================================  =============  ============  ============
Layout                                   Setup (slow)   Hold (fast)   Electrical
=======================================  =============  ============  ============
first routed layout                      -0.138 ns      +0.030 ns     33 ports
port buffers, margins 0.3 ns and 20%     -0.075 ns      +0.036 ns     pass
data slew held to 0.6 ns                 +0.909 ns      +0.056 ns     pass
=======================================  =============  ============  ============

The flow then read +1.058 ns of setup at the slow corner, so its own figure still runs about 0.15 ns above
sign-off's.
