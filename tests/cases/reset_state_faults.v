// Reset faults: cap_ready comes from a flop that no reset clears
module xru (
  input  clk,
  input  log_clk,
  input  rst_n,
  input  log_rst_n,
  input  scan_en,
  input  test_mode,
  input  [15:0] scan_in,
  output [15:0] scan_out,
  input  cap_valid,
  output cap_ready,
  input  [63:0] cap_resp,
  input  [63:0] cap_exp,
  input  [63:0] cap_xmask,
  input  cap_first,
  input  cap_last,
  input  pm_valid,
  output pm_ready,
  input  [63:0] pm_data,
  output omap_valid,
  input  omap_ready,
  output [63:0] omap_data,
  output omap_last,
  output log_valid,
  input  log_ready,
  output [31:0] log_data
);

  wire low;
  wire high;
  wire ready;
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 ready_flop (.CLK(clk), .D(ready), .RESET_B(high), .Q(ready));
  assign cap_ready = ready;
  assign scan_out = {16{low}};
  assign pm_ready = {1{low}};
  assign omap_valid = {1{low}};
  assign omap_last = {1{low}};
  assign log_valid = {1{low}};
  assign omap_data = {64{low}};
  assign log_data = {32{low}};

endmodule
