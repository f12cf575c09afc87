// Scan faults: chains of 2 and 3 flops, and 14 chains whose outputs are tied low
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
  sg13g2_tielo tie_low (.L_LO(low));
  wire chain0_q0;
  sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
  wire chain0_q1;
  sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
  assign scan_out[0] = chain0_q1;
  wire chain1_q0;
  sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
  wire chain1_q1;
  sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
  wire chain1_q2;
  sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
  assign scan_out[1] = chain1_q2;
  assign scan_out[15:2] = {14{low}};
  assign cap_ready = {1{low}};
  assign pm_ready = {1{low}};
  assign omap_valid = {1{low}};
  assign omap_last = {1{low}};
  assign log_valid = {1{low}};
  assign omap_data = {64{low}};
  assign log_data = {32{low}};

endmodule
