package xru_pkg;

  // Sizes
  localparam int OUTPUTS = 64;
  localparam int SLICE_CHAINS = 64;
  localparam int CHAIN_BITS = 10;
  localparam int PATTERN_BITS = 12;
  localparam int SHIFT_BITS = 16;
  localparam int HEADER_SHIFT_BITS = 13;
  localparam int COUNTER_BITS = 12;
  localparam int SEED_INDEX_BITS = 10;
  localparam int LOG_ADDR_BITS = 8;

  // North packet opcodes, header bits [63:60]
  localparam logic [3:0] OP_SEED = 4'h1;
  localparam logic [3:0] OP_SCHEDULE = 4'h2;
  localparam logic [3:0] OP_COMMIT = 4'h3;
  localparam logic [3:0] OP_CONFIG = 4'h4;
  localparam logic [3:0] OP_DUMP = 4'h5;

  // Log record types, bits [30:29] of a first word
  localparam logic [1:0] REC_FAILURE = 2'd0;
  localparam logic [1:0] REC_COUNTER = 2'd1;
  localparam logic [1:0] REC_EVENT = 2'd2;

  // Event codes
  localparam logic [7:0] EV_OPCODE = 8'h01;
  localparam logic [7:0] EV_SEED_RANGE = 8'h02;
  localparam logic [7:0] EV_SCHEDULE_RANGE = 8'h03;
  localparam logic [7:0] EV_COMMIT_COUNT = 8'h04;
  localparam logic [7:0] EV_CONFIG_ADDRESS = 8'h05;
  localparam logic [7:0] EV_UNDERRUN = 8'h10;
  localparam logic [7:0] EV_MISMATCH = 8'h11;

  localparam logic [63:0] TAPS_RESET = 64'h0000_0000_0000_001B;
  localparam logic [CHAIN_BITS-1:0] NO_CHAIN = '1;

  // Family code: chain c = 64*w + i reaches outputs i, i+w+1 and i+2w+3, modulo 64
  function automatic logic [5:0] code_output_a(input int chain);
    code_output_a = 6'(chain % 64);
  endfunction

  function automatic logic [5:0] code_output_b(input int chain);
    code_output_b = 6'(((chain % 64) + (chain / 64) + 1) % 64);
  endfunction

  function automatic logic [5:0] code_output_d(input int chain);
    code_output_d = 6'(((chain % 64) + 2 * (chain / 64) + 3) % 64);
  endfunction

  // Sum of two candidate counts, held at 3
  function automatic logic [1:0] saturate_three(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    saturate_three = sum[2] ? 2'd3 : sum[1:0];
  endfunction

endpackage
