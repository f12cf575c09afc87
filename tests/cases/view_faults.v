// Netlist of the faulty views, with a port (cap_last) that the Liberty view lacks
module view_faults (cap_valid, cap_first, cap_last, cap_ready, clk);
  input cap_valid;
  input cap_first;
  input cap_last;
  output cap_ready;
  input clk;
  wire high;

  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(cap_valid), .RESET_B(high), .Q(cap_ready));
endmodule
