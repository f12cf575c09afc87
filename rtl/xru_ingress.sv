// West port input register (S0), pattern and shift numbering, fail and X vectors (S1) and the
// admission register behind cap_ready. A beat is admitted only if its record would still reach the
// log memory within 8 edges and there is room in the log for every record in flight, taking the
// beat in S0 and the two beats not judged yet as failing. port_backlog counts the edges until the
// log write port has written every word reserved so far. A pattern start is also refused while
// the sequencer's start_block is set.
module xru_ingress
  import xru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pattern_rst_n,
  input  logic                    link_rst_n,
  input  logic                    scan_en,

  // West port
  input  logic                    cap_valid,
  output logic                    cap_ready,
  input  logic [OUTPUTS-1:0]      cap_resp,
  input  logic [OUTPUTS-1:0]      cap_exp,
  input  logic [OUTPUTS-1:0]      cap_xmask,
  input  logic                    cap_first,
  input  logic                    cap_last,

  // Admission terms
  output logic                    admission_open,
  input  logic                    core_open,
  input  logic                    mask_hold,
  input  logic                    start_block,
  input  logic                    cmd_hold,
  input  logic                    obs_hold,
  input  logic                    record_hold,
  input  logic [8:0]              fifo_used,
  input  logic [3:0]              pending_records,

  // S0
  output logic                    s0_valid,
  output logic [PATTERN_BITS-1:0] s0_pattern,

  // S1
  output logic                    s1_valid,
  output logic                    s1_first,
  output logic                    s1_last,
  output logic                    s1_failing,
  output logic [PATTERN_BITS-1:0] s1_pattern,
  output logic [HEADER_SHIFT_BITS-1:0] s1_shift,
  output logic [OUTPUTS-1:0]      s1_fail,
  output logic [OUTPUTS-1:0]      s1_x
);

  logic                   take;
  logic                   take_clk;
  logic                   s1_clk;
  logic                   backlog_clk;
  logic [OUTPUTS-1:0]     s0_resp;
  logic [OUTPUTS-1:0]     s0_exp;
  logic [OUTPUTS-1:0]     s0_xmask;
  logic                   s0_first;
  logic                   s0_last;
  logic [HEADER_SHIFT_BITS-1:0] s0_shift;
  logic [OUTPUTS-1:0]     s0_fail;
  logic                   s0_failing;
  logic                   pattern_open;
  logic [2:0]             port_backlog;
  logic [2:0]             port_backlog_next;
  logic                   backlog_enable;
  logic [5:0]             reserved_records;
  logic [9:0]             fifo_need;
  logic                   deadline_ok;
  logic                   room_ok;
  logic                   ready_next;

  assign take = cap_valid && cap_ready;

  // S0 input register
  xru_clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_resp <= '0;
      s0_exp <= '0;
      s0_xmask <= '0;
      s0_first <= 1'b0;
      s0_last <= 1'b0;
      s0_shift <= '0;
      pattern_open <= 1'b0;
    end else begin
      s0_resp <= cap_resp;
      s0_exp <= cap_exp;
      s0_xmask <= cap_xmask;
      s0_first <= cap_first;
      // Only a last beat that closes an open pattern ends a map
      s0_last <= cap_last && (cap_first || pattern_open);
      s0_shift <= cap_first ? '0 : s0_shift + 1'b1;
      pattern_open <= !cap_last && (cap_first || pattern_open);
    end
  end

  // The pattern number goes into counter and event records on the log memory's write port, so it
  // sees the core reset only at an edge of clk
  always_ff @(posedge take_clk or negedge pattern_rst_n) begin
    if (!pattern_rst_n) begin
      s0_pattern <= '1;
    end else begin
      s0_pattern <= cap_first ? s0_pattern + 1'b1 : s0_pattern;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= take;
      s1_valid <= s0_valid;
    end
  end

  // Compare
  assign s0_fail = (s0_resp ^ s0_exp) & ~s0_xmask;
  assign s0_failing = s0_valid && (s0_fail != '0);

  // S1 fail and X vectors and beat tag
  xru_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_fail <= '0;
      s1_x <= '0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_failing <= 1'b0;
      s1_pattern <= '0;
      s1_shift <= '0;
    end else begin
      s1_fail <= s0_fail;
      s1_x <= s0_xmask;
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_failing <= s0_failing;
      s1_pattern <= s0_pattern;
      s1_shift <= s0_shift;
    end
  end

  // Log write port backlog
  always_comb begin
    if (s0_failing) begin
      port_backlog_next = (port_backlog > 3'd4) ? port_backlog + 1'b1 : 3'd5;
    end else if (port_backlog != '0) begin
      port_backlog_next = port_backlog - 1'b1;
    end else begin
      port_backlog_next = '0;
    end
  end

  assign backlog_enable = s0_failing || (port_backlog != '0);

  xru_clock_gate u_backlog_gate (
    .clk(clk),
    .enable(backlog_enable),
    .scan_en(scan_en),
    .gated_clk(backlog_clk)
  );

  always_ff @(posedge backlog_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_backlog <= '0;
    end else begin
      port_backlog <= port_backlog_next;
    end
  end

  // A beat taken at the next edge and the one admitted after it may both fail. The second one's
  // chain word stays within 8 edges only if the backlog it meets in S0 is at most 6. Without a take
  // at the next edge the backlog can only fall, so the west inputs join this path.
  assign deadline_ok = (port_backlog_next <= 3'd5) || !take;

  // Two log words for every record that may still be written, the next two beats included
  assign reserved_records = 6'(pending_records) + 6'(s1_failing && s1_valid) + 6'(s0_valid) + 6'd2;
  assign fifo_need = 10'(fifo_used) + {3'b0, reserved_records, 1'b0};
  assign room_ok = fifo_need <= 10'd256;

  assign ready_next = core_open && !mask_hold && !cmd_hold && !obs_hold && !record_hold
                      && deadline_ok && room_ok;

  // Admission register, low during either reset
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      admission_open <= 1'b0;
    end else begin
      admission_open <= ready_next;
    end
  end

  // The only path from the west inputs to cap_ready. It stays one gate deep behind two
  // registers, so that it fits the port budget beside the west pins.
  assign cap_ready = admission_open && !(cap_valid && cap_first && start_block);

endmodule
