// Merges the slices' first three candidates into the beat's three lowest chain indices (S4),
// with the total candidate count held at 15 and the overflow flag. Slices are in chain order, so
// a slice's candidates follow every candidate that the slices below it hold.
module xru_extract
  import xru_pkg::*;
#(
  parameter int CHAINS = 512
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  extract_enable,

  input  logic [5:0]            s3_index [CHAINS/64][3],
  input  logic [2:0]            s3_index_valid [CHAINS/64],
  input  logic [3:0]            s3_count [CHAINS/64],

  output logic [CHAIN_BITS-1:0] s4_chain [3],
  output logic [3:0]            s4_count,
  output logic                  s4_overflow
);

  localparam int SLICES = CHAINS / 64;
  localparam int LEVELS = 4;

  logic                  unit_clk;
  logic [1:0]            available [SLICES];
  logic [1:0]            ahead [SLICES];
  logic [1:0]            prefix [LEVELS+1][SLICES];
  logic [7:0]            partial [5][16];
  logic [CHAIN_BITS-1:0] chain [3];
  logic [7:0]            total;
  logic [3:0]            count;

  // Candidates in each slice, and in the slices below it as a log-depth prefix held at 3
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      available[s] = 2'(s3_index_valid[s][0]) + 2'(s3_index_valid[s][1]) + 2'(s3_index_valid[s][2]);
      prefix[0][s] = (s == 0) ? 2'd0 : available[s-1];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (s >= (1 << level)) begin
          prefix[level+1][s] = saturate_three(prefix[level][s], prefix[level][s - (1 << level)]);
        end else begin
          prefix[level+1][s] = prefix[level][s];
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      ahead[s] = prefix[LEVELS][s];
    end
  end

  // Output field p takes entry p - ahead[s] of slice s
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      chain[p] = NO_CHAIN;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (s3_index_valid[s][k] && (3'(ahead[s]) + 3'(k) == 3'(p))) begin
            chain[p] = {4'(s), s3_index[s][k]};
          end
        end
      end
    end
  end

  // Total count as an adder tree
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      partial[0][s] = (s < SLICES) ? 8'(s3_count[s]) : 8'd0;
    end
    for (int level = 0; level < 4; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s < (8 >> level)) begin
          partial[level+1][s] = partial[level][2*s] + partial[level][2*s+1];
        end else begin
          partial[level+1][s] = '0;
        end
      end
    end
    total = partial[4][0];
    count = (total > 8'd15) ? 4'd15 : total[3:0];
  end

  // S4 register, clocked only while a failing beat is in S3
  xru_clock_gate u_unit_gate (
    .clk(clk),
    .enable(extract_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_chain <= '{default: NO_CHAIN};
      s4_count <= '0;
      s4_overflow <= 1'b0;
    end else begin
      s4_chain <= chain;
      s4_count <= count;
      s4_overflow <= total > 8'd3;
    end
  end

endmodule
