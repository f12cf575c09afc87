// Reset synchronizer, asserted at once and released after two edges of clk
module xru_reset_sync (
  input  logic clk,
  input  logic rst_n,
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
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the flops' resets straight from the port. A mux cell is placed by hand
  // because a gate-built mux can pulse while its select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(rst_n),
    .S(test_mode),
    .X(sync_rst_n)
  );

endmodule
