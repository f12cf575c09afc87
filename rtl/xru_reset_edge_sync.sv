// Reset synchronizer whose output moves only at edges of clk, apart from the asynchronous rst_n.
// edge_rst_n is sampled through two flops, so its assertion and release both reach the output two
// edges later.
module xru_reset_edge_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic edge_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= edge_rst_n;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the flops' resets straight from the ports, through a mux cell as in the other
  // reset synchronizer
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(rst_n && edge_rst_n),
    .S(test_mode),
    .X(sync_rst_n)
  );

endmodule
