// Record builder and log write port. Beat tags travel from S2 to S4 beside the slices, the
// pattern and shift only with failing beats. Every failing beat leaves S4 as a failure record
// into a short queue, and the write port takes one word a cycle from the queue head (or the S4
// header directly when the queue is empty). Counter and event records are written only while
// admission is closed and no beat is in flight, and the 64 fail counters are counted from the
// S1 fail vector and cleared after a full dump.
//
// Every register here but record_enable drives the log memory's write port or data that it takes,
// so it sees the resets only at an edge of clk: rst_n is the core reset and link_rst_n either
// reset, each through two flops in clk. record_enable clears at once (enable_rst_n).
module xru_record
  import xru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable_rst_n,
  input  logic                    link_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  // Ingress
  input  logic                    admission_open,
  input  logic                    s0_valid,
  input  logic [PATTERN_BITS-1:0] current_pattern,
  input  logic                    s1_valid,
  input  logic                    s1_first,
  input  logic                    s1_last,
  input  logic                    s1_failing,
  input  logic [PATTERN_BITS-1:0] s1_pattern,
  input  logic [HEADER_SHIFT_BITS-1:0] s1_shift,
  input  logic [OUTPUTS-1:0]      s1_fail,

  // Beat tags and unit enables for the slices and the merge
  output logic                    slice_enable,
  output logic                    s2_valid,
  output logic                    s2_failing,
  output logic                    s2_first,
  output logic                    s2_last,
  output logic                    s3_valid,
  output logic                    s3_failing,
  output logic                    s3_last,

  // S4 from the merge
  input  logic [CHAIN_BITS-1:0]   s4_chain [3],
  input  logic [3:0]              s4_count,
  input  logic                    s4_overflow,

  // Admission
  output logic [3:0]              pending_records,
  output logic                    record_hold,

  // Counter dump and event records
  input  logic                    dump_req,
  output logic                    dump_ack,
  input  logic                    cmd_event_valid,
  input  logic [7:0]              cmd_event_code,
  output logic                    cmd_event_ack,
  input  logic                    seq_event_valid,
  input  logic [7:0]              seq_event_code,
  input  logic [PATTERN_BITS-1:0] seq_event_pattern,
  output logic                    seq_event_ack,

  // Log memory write port
  input  logic                    core_open,
  input  logic [8:0]              fifo_used,
  output logic                    write_valid,
  output logic [31:0]             write_data,
  output logic                    write_record_end
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [5:0] COUNTER_LAST_WORD = 6'd32;

  typedef enum logic [1:0] {
    SPECIAL_IDLE,
    SPECIAL_WRITE,
    SPECIAL_DONE
  } special_state_t;

  typedef enum logic [1:0] {
    KIND_SEQ_EVENT,
    KIND_CMD_EVENT,
    KIND_COUNTER
  } special_kind_t;

  typedef struct packed {
    logic [PATTERN_BITS-1:0]      pattern;
    logic [HEADER_SHIFT_BITS-1:0] shift;
    logic [3:0]                   count;
    logic                         overflow;
    logic [CHAIN_BITS-1:0]        chain0;
    logic [CHAIN_BITS-1:0]        chain1;
    logic [CHAIN_BITS-1:0]        chain2;
  } failure_t;

  logic                         unit_clk;
  logic                         record_enable;
  logic                         write_busy;
  logic                         s2_clk;
  logic                         s3_clk;
  logic                         s4_clk;
  logic                         s2_tag_clk;
  logic                         s3_tag_clk;
  logic                         s4_tag_clk;
  logic [PATTERN_BITS-1:0]      s2_pattern;
  logic [HEADER_SHIFT_BITS-1:0] s2_shift;
  logic [PATTERN_BITS-1:0]      s3_pattern;
  logic [HEADER_SHIFT_BITS-1:0] s3_shift;
  logic                         s4_valid;
  logic                         s4_failing;
  logic [PATTERN_BITS-1:0]      s4_pattern;
  logic [HEADER_SHIFT_BITS-1:0] s4_shift;
  failure_t                     s4_record;
  failure_t                     queue [QUEUE_DEPTH];
  failure_t                     head;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         head_half;
  logic                         push;
  logic                         pop;
  logic [QUEUE_DEPTH-1:0]       entry_clk;
  logic [QUEUE_DEPTH-1:0]       occupied;
  special_state_t               special_state;
  special_kind_t                special_kind;
  logic [5:0]                   special_word;
  logic                         special_start;
  special_kind_t                start_kind;
  logic                         special_last;
  logic [31:0]                  special_data;
  logic                         pipeline_empty;
  logic                         counters_clear;
  logic [COUNTER_BITS-1:0]      counter [OUTPUTS];
  logic [7:0]                   counter_group_clk;
  logic [4:0]                   pair;

  // Valid bits and unit enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      slice_enable <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      slice_enable <= s0_valid || s1_valid;
    end
  end

  always_ff @(posedge clk or negedge enable_rst_n) begin
    if (!enable_rst_n) begin
      record_enable <= 1'b0;
    end else begin
      record_enable <= s0_valid || s1_valid || s2_valid || s3_valid || push || (queue_count != '0)
                       || (special_state != SPECIAL_IDLE) || dump_req || cmd_event_valid
                       || seq_event_valid;
    end
  end

  // record_enable clears at once on the core reset. The write port's own state, which sees the
  // reset only at an edge of clk, keeps the unit clock until then; outside a reset these terms only
  // hold where record_enable is already set.
  assign write_busy = push || (queue_count != '0) || (special_state != SPECIAL_IDLE);

  xru_clock_gate u_unit_gate (
    .clk(clk),
    .enable(record_enable || write_busy),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Beat tags S2 to S4
  xru_clock_gate u_s2_gate (
    .clk(unit_clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_failing <= 1'b0;
    end else begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_failing <= s1_failing;
    end
  end

  xru_clock_gate u_s3_gate (
    .clk(unit_clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_last <= 1'b0;
      s3_failing <= 1'b0;
    end else begin
      s3_last <= s2_last;
      s3_failing <= s2_failing;
    end
  end

  xru_clock_gate u_s4_gate (
    .clk(unit_clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_failing <= 1'b0;
    end else begin
      s4_failing <= s3_failing;
    end
  end

  // Pattern and shift, read only by a failure record
  xru_clock_gate u_s2_tag_gate (
    .clk(unit_clk),
    .enable(s1_valid && s1_failing),
    .scan_en(scan_en),
    .gated_clk(s2_tag_clk)
  );

  always_ff @(posedge s2_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_pattern <= '0;
      s2_shift <= '0;
    end else begin
      s2_pattern <= s1_pattern;
      s2_shift <= s1_shift;
    end
  end

  xru_clock_gate u_s3_tag_gate (
    .clk(unit_clk),
    .enable(s2_valid && s2_failing),
    .scan_en(scan_en),
    .gated_clk(s3_tag_clk)
  );

  always_ff @(posedge s3_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_pattern <= '0;
      s3_shift <= '0;
    end else begin
      s3_pattern <= s2_pattern;
      s3_shift <= s2_shift;
    end
  end

  xru_clock_gate u_s4_tag_gate (
    .clk(unit_clk),
    .enable(s3_valid && s3_failing),
    .scan_en(scan_en),
    .gated_clk(s4_tag_clk)
  );

  always_ff @(posedge s4_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_pattern <= '0;
      s4_shift <= '0;
    end else begin
      s4_pattern <= s3_pattern;
      s4_shift <= s3_shift;
    end
  end

  assign s4_record.pattern = s4_pattern;
  assign s4_record.shift = s4_shift;
  assign s4_record.count = s4_count;
  assign s4_record.overflow = s4_overflow;
  assign s4_record.chain0 = s4_chain[0];
  assign s4_record.chain1 = s4_chain[1];
  assign s4_record.chain2 = s4_chain[2];

  // Record queue. Records of beats in flight are dropped while the log is not open.
  assign push = core_open && s4_valid && s4_failing;
  assign pop = core_open && (queue_count != '0) && head_half;
  assign head = queue[queue_head];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    xru_clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(push && (queue_tail == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    failure_t entry;

    always_ff @(posedge entry_clk[i] or negedge link_rst_n) begin
      if (!link_rst_n) begin
        entry <= '0;
      end else begin
        entry <= s4_record;
      end
    end

    assign queue[i] = entry;

    assign occupied[i] = 3'(2'(i) - queue_head) < queue_count;
  end

  always_ff @(posedge unit_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      head_half <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
      // The head's header is written in every open cycle that does not write its chain word
      if (pop) begin
        head_half <= 1'b0;
      end else if (core_open && ((queue_count != '0) || push)) begin
        head_half <= 1'b1;
      end
    end
  end

  assign pending_records = 4'(s2_valid && s2_failing) + 4'(s3_valid && s3_failing)
                           + 4'(s4_valid && s4_failing) + 4'(queue_count);

  // Counter and event records
  assign pipeline_empty = !admission_open && !s0_valid && !s1_valid && !s2_valid && !s3_valid
                          && !s4_valid && (queue_count == '0);

  always_comb begin
    special_start = 1'b0;
    start_kind = KIND_SEQ_EVENT;
    if (core_open && pipeline_empty && (special_state == SPECIAL_IDLE)) begin
      if (seq_event_valid && (fifo_used != 9'd256)) begin
        special_start = 1'b1;
      end else if (cmd_event_valid && (fifo_used != 9'd256)) begin
        special_start = 1'b1;
        start_kind = KIND_CMD_EVENT;
      end else if (dump_req && (fifo_used <= 9'd223)) begin
        special_start = 1'b1;
        start_kind = KIND_COUNTER;
      end
    end
  end

  assign special_last = (special_kind != KIND_COUNTER) || (special_word == COUNTER_LAST_WORD);
  assign counters_clear = (special_state == SPECIAL_WRITE) && (special_kind == KIND_COUNTER)
                          && special_last;

  always_ff @(posedge unit_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      special_state <= SPECIAL_IDLE;
      special_kind <= KIND_SEQ_EVENT;
      special_word <= '0;
    end else begin
      case (special_state)
        SPECIAL_IDLE: begin
          if (special_start) begin
            special_state <= SPECIAL_WRITE;
            special_kind <= start_kind;
            special_word <= '0;
          end
        end
        SPECIAL_WRITE: begin
          special_word <= special_word + 1'b1;
          if (special_last) begin
            special_state <= SPECIAL_DONE;
          end
        end
        default: begin
          special_state <= SPECIAL_IDLE;
        end
      endcase
    end
  end

  assign seq_event_ack = (special_state == SPECIAL_DONE) && (special_kind == KIND_SEQ_EVENT);
  assign cmd_event_ack = (special_state == SPECIAL_DONE) && (special_kind == KIND_CMD_EVENT);
  // The dump ends at the edge that writes its last word and clears the counters, so a log reset
  // can only come before both or after both
  assign dump_ack = counters_clear;
  assign record_hold = dump_req || cmd_event_valid || seq_event_valid
                       || (special_state != SPECIAL_IDLE);

  assign pair = 5'(special_word - 6'd1);

  always_comb begin
    case (special_kind)
      KIND_SEQ_EVENT: special_data = {1'b1, REC_EVENT, seq_event_pattern, 9'd0, seq_event_code};
      KIND_CMD_EVENT: special_data = {1'b1, REC_EVENT, current_pattern, 9'd0, cmd_event_code};
      default: begin
        if (special_word == '0) begin
          special_data = {1'b1, REC_COUNTER, current_pattern, 17'd0};
        end else begin
          special_data = {8'd0, counter[2*pair+1], counter[2*pair]};
        end
      end
    endcase
  end

  // Write port, one word a cycle
  always_comb begin
    write_valid = 1'b0;
    write_data = special_data;
    write_record_end = 1'b0;
    if (core_open && (queue_count != '0)) begin
      write_valid = 1'b1;
      if (head_half) begin
        write_data = {1'b0, head.overflow, head.chain0, head.chain1, head.chain2};
        write_record_end = 1'b1;
      end else begin
        write_data = {1'b1, REC_FAILURE, head.pattern, head.shift, head.count};
      end
    end else if (push) begin
      write_valid = 1'b1;
      write_data = {1'b1, REC_FAILURE, s4_record.pattern, s4_record.shift, s4_record.count};
    end else if (special_state == SPECIAL_WRITE) begin
      write_valid = 1'b1;
      write_record_end = special_last;
    end
  end

  // Fail counters, saturating at 4095, in groups of eight
  for (genvar g = 0; g < 8; g++) begin : g_counter_group
    xru_clock_gate u_counter_gate (
      .clk(unit_clk),
      .enable(counters_clear || (s1_valid && (s1_fail[8*g +: 8] != '0))),
      .scan_en(scan_en),
      .gated_clk(counter_group_clk[g])
    );

    for (genvar k = 8 * g; k < 8 * g + 8; k++) begin : g_counter
      logic [COUNTER_BITS-1:0] value;

      always_ff @(posedge counter_group_clk[g] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (counters_clear) begin
          value <= '0;
        end else if (s1_fail[k] && (value != '1)) begin
          value <= value + 1'b1;
        end
      end

      assign counter[k] = value;
    end
  end

  // A record leaves S4 into the queue at edge t+5 for a beat taken at t. Its chain word meets
  // the limit of edge t+8 only if no entry stays occupied for four cycles in a row. Off until the
  // queue's first reset, which comes only at an edge of clk.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_deadline
    assert property (@(posedge clk) disable iff (test_mode || link_rst_n !== 1'b1 || !core_open)
                     !(occupied[i] && $past(occupied[i]) && $past(occupied[i], 2)
                       && $past(occupied[i], 3)));
  end

endmodule
