`timescale 1ns/1ps

// Probes bound into the RTL for the state probe bench. They reach inside the design, so they are
// built only into that bench and never into the bench that also runs on netlists and mutants.

// A group of registers that one reset clears, judged half a nanosecond after the reset falls
module xru_tb_reset_probe #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic             reset_n,
  input logic [WIDTH-1:0] state
);

  import xru_tb_pkg::*;

  int group = -1;
  logic [WIDTH-1:0] held_value;

  initial
    group = state_check.attach($sformatf("%m"));

  // Last value outside reset
  always @(state or reset_n)
    if (reset_n === 1'b1)
      held_value = state;

  always @(negedge reset_n) begin
    #(0.5);
    if (reset_n === 1'b0 && group >= 0)
      state_check.judge(group, state === RESET_VALUE, held_value !== RESET_VALUE, $sformatf("%h", state),
                        $sformatf("%h", RESET_VALUE));
  end

endmodule

// Map queue of the observability store. A read pair can be loaded alone, without the read before
// it, only after a copy held the reads back, and the queue then holds at most DEPTH - 2 words. So
// the entry after the tail, which a pair writes as its newer word, never holds a word that waits
// for the south port at that point.
module xru_tb_map_queue_probe #(
  parameter int DEPTH = 7,
  parameter int COUNT_BITS = 3
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  loaded,
  input logic                  loaded_two,
  input logic [COUNT_BITS-1:0] queue_count
);

  import xru_tb_pkg::*;

  assert property (@(posedge clk) disable iff (!rst_n) (loaded_two && !loaded) |-> (int'(queue_count) <= DEPTH - 2))
    else tb_error($sformatf("map queue: a read pair loaded alone with %0d of %0d entries waiting", queue_count, DEPTH));

  always @(negedge clk)
    if (rst_n === 1'b1 && loaded_two === 1'b1 && loaded === 1'b0) begin
      state_check.lone_pairs++;
      if (int'(queue_count) > state_check.lone_pair_words)
        state_check.lone_pair_words = int'(queue_count);
    end

endmodule

// Log side of the log FIFO. Outside scan test its reset is released through a synchronizer, so the
// unit clock has an edge inside every reset, and at that edge ptr_ack would load 0 from the
// synchronized request, which the same reset holds low. The side therefore never leaves reset with
// ptr_ack set, even if ptr_ack lost its own reset.
module xru_tb_pointer_ack_release_probe (
  input logic log_unit_clk,
  input logic log_rst_n,
  input logic ptr_ack
);

  import xru_tb_pkg::*;

  int edges = 0;

  always @(negedge log_rst_n)
    edges = 0;

  always @(posedge log_unit_clk)
    if (log_rst_n === 1'b0)
      edges++;

  always @(posedge log_rst_n) begin
    state_check.log_releases++;
    if (edges == 0)
      tb_error("log FIFO: the log side left its reset with no edge of its unit clock inside it");
    if (ptr_ack !== 1'b0)
      tb_error("log FIFO: the log side left its reset with ptr_ack set");
  end

endmodule

// Record builder
bind xru_record xru_tb_reset_probe #(.WIDTH(1)) u_enable_probe (
  .reset_n(enable_rst_n),
  .state(record_enable)
);

bind xru_record xru_tb_reset_probe #(.WIDTH(8)) u_stage_probe (
  .reset_n(rst_n),
  .state({slice_enable, s2_valid, s3_valid, s4_valid, s2_failing, s3_failing, s4_failing, s3_last})
);

bind xru_record xru_tb_reset_probe #(.WIDTH(16)) u_queue_probe (
  .reset_n(link_rst_n),
  .state({queue_head, queue_tail, queue_count, head_half, special_state, special_word})
);

// Log FIFO, core side and log side
bind xru_log_fifo xru_tb_reset_probe #(.WIDTH(22), .RESET_VALUE({1'b1, 21'd0})) u_core_probe (
  .reset_n(write_rst_n),
  .state({flush_req, core_open, ptr_busy, write_ptr, record_end_ptr, record_waiting})
);

bind xru_log_fifo xru_tb_reset_probe #(.WIDTH(1)) u_request_probe (
  .reset_n(request_rst_n),
  .state(ptr_req)
);

bind xru_log_fifo xru_tb_reset_probe #(.WIDTH(1)) u_pointer_ack_probe (
  .reset_n(log_rst_n),
  .state(ptr_ack)
);

bind xru_log_fifo xru_tb_reset_probe #(.WIDTH(41), .RESET_VALUE({1'b1, 40'd0})) u_read_probe (
  .reset_n(log_rst_n),
  .state({log_enable, log_state, flush_ack, captured_ptr, read_ptr, read_gray, read_pending, capture_valid,
          prefetch_head, prefetch_tail, prefetch_count, log_valid})
);

bind xru_log_fifo xru_tb_pointer_ack_release_probe u_pointer_ack_release_probe (
  .log_unit_clk(log_unit_clk),
  .log_rst_n(log_rst_n),
  .ptr_ack(ptr_ack)
);

// Observability store
bind xru_obs_store xru_tb_reset_probe #(.WIDTH(21)) u_copy_probe (
  .reset_n(rst_n),
  .state({in_pattern, map_flag, copy_free, unit_enable, drain_full, stage_pairs, read_busy_bank, read_busy,
          read_two, loaded, loaded_two, omap_valid})
);

bind xru_obs_store xru_tb_reset_probe #(.WIDTH(2 * COUNT_BITS + 2 * QUEUE_BITS + 48)) u_ring_probe (
  .reset_n(rst_n),
  .state({reserved, write_pointer, stored, read_pointer, read_word, read_older, read_lasts, loaded_older,
          loaded_lasts, outstanding, queue_head, queue_tail, queue_count})
);

bind xru_obs_store xru_tb_map_queue_probe #(.DEPTH(QUEUE_DEPTH), .COUNT_BITS(COUNT_BITS)) u_map_queue_probe (
  .clk(clk),
  .rst_n(rst_n),
  .loaded(loaded),
  .loaded_two(loaded_two),
  .queue_count(queue_count)
);

// Command parser and tap register
bind xru_cmd xru_tb_reset_probe #(.WIDTH(5)) u_port_probe (
  .reset_n(rst_n),
  .state({input_valid, holding_valid, pm_ready, dump_req, cmd_event_valid})
);

bind xru_cmd xru_tb_reset_probe #(.WIDTH(1)) u_ready_probe (
  .reset_n(port_rst_n),
  .state(pm_ready)
);

bind xru_cmd xru_tb_reset_probe #(.WIDTH(23)) u_parser_probe (
  .reset_n(rst_n),
  .state({mode, remaining, index})
);

bind xru_cmd xru_tb_reset_probe #(.WIDTH(64), .RESET_VALUE(xru_pkg::TAPS_RESET)) u_taps_probe (
  .reset_n(rst_n),
  .state(taps)
);

// Expander, slices and merge
bind xru_expander xru_tb_reset_probe #(.WIDTH(5)) u_fill_probe (
  .reset_n(rst_n),
  .state({fill_valid, fill_index})
);

bind xru_chain_slice xru_tb_reset_probe #(.WIDTH(128), .RESET_VALUE('1)) u_mask_probe (
  .reset_n(rst_n),
  .state({shadow_mask, active_mask})
);

bind xru_chain_slice xru_tb_reset_probe #(.WIDTH(7)) u_result_probe (
  .reset_n(rst_n),
  .state({s3_index_valid, s3_count})
);

bind xru_extract xru_tb_reset_probe #(.WIDTH(5)) u_count_probe (
  .reset_n(rst_n),
  .state({s4_count, s4_overflow})
);

// Synchronizers of every kind
bind xru_sync xru_tb_reset_probe #(.WIDTH(2)) u_sync_probe (
  .reset_n(rst_n),
  .state({first_stage, q})
);

bind xru_reset_sync xru_tb_reset_probe #(.WIDTH(2)) u_stage_probe (
  .reset_n(rst_n),
  .state({first_stage, second_stage})
);

bind xru_reset_edge_sync xru_tb_reset_probe #(.WIDTH(2)) u_stage_probe (
  .reset_n(rst_n),
  .state({first_stage, second_stage})
);
