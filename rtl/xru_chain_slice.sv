// One slice of 64 chains. It holds the chains' shadow and active mask words, forms the candidate
// and observed terms of the beat in S1 against the active mask (S2), finds the slice's first
// three candidates and a saturating count (S3), and accumulates the observed chains of the
// running pattern into the drain word at each pattern end. The candidate vector and the S3
// results are clocked only for failing beats, the observed terms and accumulator for every beat.
module xru_chain_slice
  import xru_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slice_enable,

  // Mask fill and swap
  input  logic               fill_valid,
  input  logic [3:0]         fill_index,
  input  logic [63:0]        fill_data0,
  input  logic [63:0]        fill_data1,
  input  logic               mask_swap,
  input  logic               mask_block,

  // Beat in S1 and S2
  input  logic               s1_valid,
  input  logic               s1_failing,
  input  logic [OUTPUTS-1:0] s1_fail,
  input  logic [OUTPUTS-1:0] s1_x,
  input  logic               s2_valid,
  input  logic               s2_failing,
  input  logic               s2_first,
  input  logic               s2_last,

  // S3 results
  output logic [5:0]         s3_index [3],
  output logic [2:0]         s3_index_valid,
  output logic [3:0]         s3_count,

  output logic [63:0]        drain_word
);

  logic        unit_clk;
  logic        shadow_clk;
  logic        active_clk;
  logic        s2_clk;
  logic        candidate_clk;
  logic        s3_clk;
  logic        result_clk;
  logic        shadow_load;
  logic [63:0] shadow_data;
  logic [63:0] shadow_mask;
  logic [63:0] active_mask;
  logic [63:0] candidate;
  logic [63:0] observed;
  logic [63:0] s2_candidate;
  logic [63:0] s2_observed;
  logic [63:0] accumulator;
  logic [63:0] pattern_observed;
  logic        drain_clk;
  logic [1:0]  prefix [7][64];
  logic [6:0]  partial [7][64];
  logic [5:0]  first_index [3];
  logic [2:0]  first_valid;
  logic [3:0]  candidate_count;

  // Shadow word from the fill bus
  always_comb begin
    shadow_load = 1'b0;
    shadow_data = fill_data0;
    if (fill_valid && (5'(fill_index) == 5'(SLICE))) begin
      shadow_load = 1'b1;
    end else if (fill_valid && (5'(fill_index) + 5'd1 == 5'(SLICE))) begin
      shadow_load = 1'b1;
      shadow_data = fill_data1;
    end
  end

  xru_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_mask <= '1;
    end else begin
      shadow_mask <= shadow_data;
    end
  end

  // Active word
  xru_clock_gate u_active_gate (
    .clk(clk),
    .enable(mask_swap || mask_block),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mask <= '1;
    end else if (mask_block) begin
      active_mask <= '1;
    end else begin
      active_mask <= shadow_mask;
    end
  end

  // Family code terms
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      automatic int chain = 64 * SLICE + j;
      automatic logic [5:0] a = code_output_a(chain);
      automatic logic [5:0] b = code_output_b(chain);
      automatic logic [5:0] d = code_output_d(chain);
      candidate[j] = !active_mask[j]
                     && (s1_fail[a] || s1_fail[b] || s1_fail[d])
                     && (s1_fail[a] || s1_x[a])
                     && (s1_fail[b] || s1_x[b])
                     && (s1_fail[d] || s1_x[d]);
      observed[j] = !active_mask[j] && !(s1_x[a] && s1_x[b] && s1_x[d]);
    end
  end

  // Pipeline part of the slice, silent unless a beat is in S1 or S2
  xru_clock_gate u_unit_gate (
    .clk(clk),
    .enable(slice_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // S2 observed terms
  xru_clock_gate u_s2_gate (
    .clk(unit_clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_observed <= '0;
    end else begin
      s2_observed <= observed;
    end
  end

  // S2 candidates, failing beats only
  xru_clock_gate u_candidate_gate (
    .clk(unit_clk),
    .enable(s1_valid && s1_failing),
    .scan_en(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_candidate <= '0;
    end else begin
      s2_candidate <= candidate;
    end
  end

  // S3 candidates, accumulator and drain word
  xru_clock_gate u_s3_gate (
    .clk(unit_clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  xru_clock_gate u_result_gate (
    .clk(unit_clk),
    .enable(s2_valid && s2_failing),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  xru_clock_gate u_drain_gate (
    .clk(unit_clk),
    .enable(s2_valid && s2_last),
    .scan_en(scan_en),
    .gated_clk(drain_clk)
  );

  // prefix[6][i] counts the candidates at or below bit i, held at 3. A log-depth prefix keeps
  // this to six adder levels instead of a 64-bit ripple.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      prefix[0][i] = {1'b0, s2_candidate[i]};
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i >= (1 << level)) begin
          prefix[level+1][i] = saturate_three(prefix[level][i], prefix[level][i - (1 << level)]);
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      first_index[k] = '0;
      first_valid[k] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        if (s2_candidate[i] && ((i == 0) ? 2'd0 : prefix[6][i-1]) == 2'(k)) begin
          first_index[k] = first_index[k] | 6'(i);
          first_valid[k] = 1'b1;
        end
      end
    end
  end

  // Candidate count as an adder tree, saturating at 15
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      partial[0][i] = 7'(s2_candidate[i]);
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i < (32 >> level)) begin
          partial[level+1][i] = partial[level][2*i] + partial[level][2*i+1];
        end else begin
          partial[level+1][i] = '0;
        end
      end
    end
    candidate_count = (partial[6][0] > 7'd15) ? 4'd15 : partial[6][0][3:0];
  end

  assign pattern_observed = (s2_first ? '0 : accumulator) | s2_observed;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_index <= '{default: '0};
      s3_index_valid <= '0;
      s3_count <= '0;
    end else begin
      s3_index <= first_index;
      s3_index_valid <= first_valid;
      s3_count <= candidate_count;
    end
  end

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= s2_last ? '0 : pattern_observed;
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_word <= '0;
    end else begin
      drain_word <= pattern_observed;
    end
  end

endmodule
