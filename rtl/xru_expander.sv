// Mask generator: fills the slices' shadow words two at a time from a staged seed.
module xru_expander #(
  parameter int CHAINS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] taps,

  // Fill requests from the sequencer
  input  logic        expand_enable,
  input  logic        fill_start,
  input  logic [63:0] fill_seed,

  // Fill bus to the slices
  output logic        fill_valid,
  output logic [3:0]  fill_index,
  output logic [63:0] fill_data0,
  output logic [63:0] fill_data1
);

  localparam int WORDS = CHAINS / 64;

  function automatic logic [63:0] step(input logic [63:0] state, input logic [63:0] feedback);
    step = {state[62:0], 1'b0} ^ (state[63] ? feedback : 64'd0);
  endfunction

  logic unit_clk;
  logic data_clk;
  logic advance;
  logic last_pair;
  logic [63:0] source;
  logic [63:0] next_word0;
  logic [63:0] next_word1;

  // Unit gate, open while a fill can start or is running
  xru_clock_gate u_unit_gate (
    .clk(clk),
    .enable(expand_enable | fill_valid),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  assign advance = fill_start | fill_valid;

  xru_clock_gate u_data_gate (
    .clk(unit_clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Two generator steps a cycle
  assign source = fill_start ? fill_seed : fill_data1;
  assign next_word0 = step(source, taps);
  assign next_word1 = step(next_word0, taps);
  assign last_pair = 32'(fill_index) + 2 >= WORDS;

  always_ff @(posedge data_clk) begin
    fill_data0 <= next_word0;
    fill_data1 <= next_word1;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_index <= '0;
    end else if (fill_start) begin
      fill_valid <= 1'b1;
      fill_index <= '0;
    end else if (fill_valid) begin
      fill_valid <= !last_pair;
      fill_index <= fill_index + 4'd2;
    end
  end

endmodule
