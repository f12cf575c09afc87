// Failure log FIFO from clk to log_clk through the two-port log memory. The core side publishes
// its write pointer only at record boundaries, as held data with a four-phase request and
// acknowledge, so the log side never sees half a record. The read pointer returns as a Gray
// count. Either reset starts a flush handshake that empties the FIFO on both sides, and the log
// side first finishes any record that it has started on the east port.
//
// The core side takes either reset at an edge of clk (write_rst_n), so the log memory's write
// port never moves between edges. Only the pointer request clears at once on the core reset
// (request_rst_n): no record is handed over after it, and the published pointer has no reset,
// so it never changes under a request that the log side may still see. A record that the log
// side has started therefore ends within the pointer of the last record handed over.
module xru_log_fifo (
  // Core side
  input  logic        clk,
  input  logic        write_rst_n,
  input  logic        request_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_record_end,
  output logic        core_open,
  output logic [8:0]  fifo_used,

  // Log side and east port
  input  logic        log_clk,
  input  logic        log_rst_n,
  output logic        log_valid,
  input  logic        log_ready,
  output logic [31:0] log_data
);

  localparam int PREFETCH = 4;

  typedef enum logic [1:0] {
    LOG_FLUSH,
    LOG_ACK,
    LOG_OPEN,
    LOG_DRAIN
  } log_state_t;

  // Core side
  logic       flush_req;
  logic       flush_ack_sync;
  logic       ptr_ack_sync;
  logic       ptr_req;
  logic       ptr_busy;
  logic       record_waiting;
  logic [8:0] write_ptr;
  logic [8:0] record_end_ptr;
  logic [8:0] published_ptr;
  logic [8:0] read_gray_sync;
  logic [8:0] read_ptr_core;
  logic       publish;
  logic       handshake_clk;
  logic       write_clk;
  logic       record_end_clk;
  logic       publish_clk;
  logic       waiting_clk;

  // Log side
  log_state_t  log_state;
  logic        log_enable;
  logic        log_unit_clk;
  logic        flush_req_sync;
  logic        ptr_req_sync;
  logic        flush_ack;
  logic        ptr_ack;
  logic [8:0]  captured_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  read_gray;
  logic        read_issue;
  logic        read_pending;
  logic        capture_clk;
  logic        capture_valid;
  logic [31:0] capture_data;
  logic [31:0] read_data;
  logic [31:0] prefetch [PREFETCH];
  logic [PREFETCH-1:0] prefetch_clk;
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [2:0]  prefetch_count;
  logic [2:0]  outstanding;
  logic [31:0] next_word;
  logic        next_ready;
  logic        output_load;
  logic        take_next;
  logic        drain_done;
  logic        flushing;
  logic        output_clk;

  // Flush handshake, core side. The state is held in flush_req and core_open, which go from
  // request (10) through release (00) to open (01).
  xru_sync u_flush_ack_sync (
    .clk(clk),
    .rst_n(write_rst_n),
    .d(flush_ack),
    .q(flush_ack_sync)
  );

  xru_sync u_ptr_ack_sync (
    .clk(clk),
    .rst_n(write_rst_n),
    .d(ptr_ack),
    .q(ptr_ack_sync)
  );

  for (genvar i = 0; i < 9; i++) begin : g_read_gray_sync
    xru_sync u_sync (
      .clk(clk),
      .rst_n(write_rst_n),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  // ptr_busy follows the handshake from a publish to its acknowledge on the core side, and
  // ptr_req is the same request as the log side sees it. Only ptr_req clears at once on the core
  // reset.
  assign publish = core_open && !ptr_busy && !ptr_ack_sync && record_waiting;

  xru_clock_gate u_handshake_gate (
    .clk(clk),
    .enable(!core_open || publish || (ptr_busy && ptr_ack_sync)),
    .scan_en(scan_en),
    .gated_clk(handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      flush_req <= 1'b1;
      core_open <= 1'b0;
      ptr_busy <= 1'b0;
    end else begin
      if (flush_req && flush_ack_sync) begin
        flush_req <= 1'b0;
      end
      if (!flush_req && !core_open && !flush_ack_sync && !ptr_ack_sync) begin
        core_open <= 1'b1;
      end
      if (publish) begin
        ptr_busy <= 1'b1;
      end else if (ptr_ack_sync) begin
        ptr_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge handshake_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      ptr_req <= 1'b0;
    end else begin
      if (publish) begin
        ptr_req <= 1'b1;
      end else if (ptr_ack_sync) begin
        ptr_req <= 1'b0;
      end
    end
  end

  // Write pointer and the pointer after the last complete record
  xru_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  xru_clock_gate u_record_end_gate (
    .clk(clk),
    .enable(write_valid && write_record_end),
    .scan_en(scan_en),
    .gated_clk(record_end_clk)
  );

  always_ff @(posedge record_end_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      record_end_ptr <= '0;
    end else begin
      record_end_ptr <= write_ptr + 1'b1;
    end
  end

  // A complete record that has not been handed over yet
  xru_clock_gate u_waiting_gate (
    .clk(clk),
    .enable((write_valid && write_record_end) || publish),
    .scan_en(scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge waiting_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      record_waiting <= 1'b0;
    end else begin
      record_waiting <= write_valid && write_record_end;
    end
  end

  // Held for the log side from the request until its acknowledge. It has no reset: a reset that
  // withdraws the request must not change the pointer, which the log side may still capture on
  // the request that it has seen. Nothing reads it before the first publish.
  xru_clock_gate u_publish_gate (
    .clk(clk),
    .enable(publish),
    .scan_en(scan_en),
    .gated_clk(publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    published_ptr <= record_end_ptr;
  end

  // Words in the FIFO, against the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_ptr_core[i] = ^(read_gray_sync >> i);
    end
  end

  assign fifo_used = write_ptr - read_ptr_core;

  // Log memory
  xru_sram_2p_256x32 u_memory (
    .clk_a(clk),
    .write_enable(write_valid),
    .write_address(write_ptr[7:0]),
    .write_data(write_data),
    .clk_b(log_clk),
    .read_enable(read_issue),
    .read_address(read_ptr[7:0]),
    .read_data(read_data)
  );

  // Log side synchronizers and unit gate
  xru_sync u_flush_req_sync (
    .clk(log_clk),
    .rst_n(log_rst_n),
    .d(flush_req),
    .q(flush_req_sync)
  );

  xru_sync u_ptr_req_sync (
    .clk(log_clk),
    .rst_n(log_rst_n),
    .d(ptr_req),
    .q(ptr_req_sync)
  );

  always_ff @(posedge log_clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      log_enable <= 1'b1;
    end else begin
      log_enable <= (log_state != LOG_OPEN) || flush_req_sync || (ptr_req_sync != ptr_ack)
                    || (read_ptr != captured_ptr) || (outstanding != '0) || log_valid;
    end
  end

  xru_clock_gate u_log_unit_gate (
    .clk(log_clk),
    .enable(log_enable),
    .scan_en(scan_en),
    .gated_clk(log_unit_clk)
  );

  // Read side
  assign flushing = log_state == LOG_FLUSH;
  assign outstanding = 3'(read_pending) + 3'(capture_valid) + prefetch_count;
  assign read_issue = ((log_state == LOG_OPEN) || (log_state == LOG_DRAIN))
                      && (read_ptr != captured_ptr) && (outstanding < 3'(PREFETCH));

  // The east port is the output register, loaded whenever it is empty or taken
  assign output_load = !log_valid || log_ready;
  assign next_word = prefetch[prefetch_head];

  // While draining only the rest of a started record may go out
  assign next_ready = (prefetch_count != '0) && ((log_state != LOG_DRAIN) || !next_word[31]);
  assign take_next = output_load && next_ready && !flushing;
  assign drain_done = (log_state == LOG_DRAIN) && output_load && !next_ready
                      && ((prefetch_count != '0)
                          || (!read_pending && !capture_valid && (read_ptr == captured_ptr)));

  always_ff @(posedge log_unit_clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      log_state <= LOG_FLUSH;
      flush_ack <= 1'b0;
      ptr_ack <= 1'b0;
      captured_ptr <= '0;
      read_ptr <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
      log_valid <= 1'b0;
    end else begin
      case (log_state)
        LOG_FLUSH: begin
          if (flush_req_sync && !ptr_req_sync && !ptr_ack) begin
            log_state <= LOG_ACK;
            flush_ack <= 1'b1;
          end
        end
        LOG_ACK: begin
          if (!flush_req_sync) begin
            log_state <= LOG_OPEN;
            flush_ack <= 1'b0;
          end
        end
        LOG_OPEN: begin
          if (flush_req_sync) begin
            log_state <= LOG_DRAIN;
          end
        end
        default: begin
          if (drain_done) begin
            log_state <= LOG_FLUSH;
          end
        end
      endcase

      // Write pointer from the core, taken only while open
      if ((log_state == LOG_OPEN) && ptr_req_sync && !ptr_ack) begin
        captured_ptr <= published_ptr;
        ptr_ack <= 1'b1;
      end else if (!ptr_req_sync) begin
        ptr_ack <= 1'b0;
      end

      if (flushing) begin
        captured_ptr <= '0;
        read_ptr <= '0;
        read_gray <= '0;
        read_pending <= 1'b0;
        capture_valid <= 1'b0;
        prefetch_head <= '0;
        prefetch_tail <= '0;
        prefetch_count <= '0;
        log_valid <= 1'b0;
      end else begin
        if (read_issue) begin
          read_ptr <= read_ptr + 1'b1;
          read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
        end
        read_pending <= read_issue;
        capture_valid <= read_pending;
        if (capture_valid) begin
          prefetch_tail <= prefetch_tail + 1'b1;
        end
        if (take_next) begin
          prefetch_head <= prefetch_head + 1'b1;
        end
        prefetch_count <= prefetch_count + 3'(capture_valid) - 3'(take_next);
        if (output_load) begin
          log_valid <= take_next;
        end
      end
    end
  end

  // Read data register at the memory
  xru_clock_gate u_capture_gate (
    .clk(log_unit_clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= read_data;
    end
  end

  // Prefetch words behind the read register
  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic [31:0] word;

    xru_clock_gate u_prefetch_gate (
      .clk(log_unit_clk),
      .enable(capture_valid && (prefetch_tail == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(prefetch_clk[i])
    );

    always_ff @(posedge prefetch_clk[i] or negedge log_rst_n) begin
      if (!log_rst_n) begin
        word <= '0;
      end else begin
        word <= capture_data;
      end
    end

    assign prefetch[i] = word;
  end

  // Output register
  xru_clock_gate u_output_gate (
    .clk(log_unit_clk),
    .enable(take_next),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge log_rst_n) begin
    if (!log_rst_n) begin
      log_data <= '0;
    end else begin
      log_data <= next_word;
    end
  end

  // The synchronized read pointer lags the real one, so this check is the stricter one. Both are
  // off until the core side's first reset, which comes only at an edge of clk.
  assert property (@(posedge clk) disable iff (test_mode || write_rst_n !== 1'b1 || !core_open)
                   write_valid |-> (fifo_used < 9'd256));
  assert property (@(posedge clk) disable iff (test_mode || write_rst_n !== 1'b1 || !core_open)
                   fifo_used <= 9'd256);

endmodule
