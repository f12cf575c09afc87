module xru #(
  parameter int CHAINS = 384
) (
  // Clocks, resets and test
  input  logic        clk,
  input  logic        log_clk,
  input  logic        rst_n,
  input  logic        log_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Capture front end, west
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_resp,
  input  logic [63:0] cap_exp,
  input  logic [63:0] cap_xmask,
  input  logic        cap_first,
  input  logic        cap_last,

  // Pattern memory controller, north
  input  logic        pm_valid,
  output logic        pm_ready,
  input  logic [63:0] pm_data,

  // Observability map, south
  output logic        omap_valid,
  input  logic        omap_ready,
  output logic [63:0] omap_data,
  output logic        omap_last,

  // Failure log, east, on log_clk
  output logic        log_valid,
  input  logic        log_ready,
  output logic [31:0] log_data
);

  localparam int SLICES = CHAINS / 64;

  // Resets
  logic core_rst_n;
  logic log_side_rst_n;
  logic memory_rst_n;
  logic log_edge_rst_n;
  logic link_rst_n;
  logic write_rst_n;

  // Ingress
  logic                    core_open;
  logic [8:0]              fifo_used;
  logic [3:0]              pending_records;
  logic                    record_hold;
  logic                    s0_valid;
  logic [11:0]             s0_pattern;
  logic                    s1_valid;
  logic                    s1_first;
  logic                    s1_last;
  logic                    s1_failing;
  logic [11:0]             s1_pattern;
  logic [12:0]             s1_shift;
  logic [63:0]             s1_fail;
  logic [63:0]             s1_x;

  // Beat tags
  logic                    slice_enable;
  logic                    s2_valid;
  logic                    s2_failing;
  logic                    s2_first;
  logic                    s2_last;
  logic                    s3_valid;
  logic                    s3_failing;
  logic                    s3_last;
  logic                    drain_start;

  // Slices and merge
  logic [5:0]              s3_index [SLICES][3];
  logic [2:0]              s3_index_valid [SLICES];
  logic [3:0]              s3_count [SLICES];
  logic [CHAINS-1:0]       drain_words;
  logic [9:0]              s4_chain [3];
  logic [3:0]              s4_count;
  logic                    s4_overflow;

  // Log write port
  logic                    write_valid;
  logic [31:0]             write_data;
  logic                    write_record_end;

  // Commands, schedule and masks
  logic [63:0]             taps;
  logic                    seed_write_valid;
  logic                    seed_write_ready;
  logic [9:0]              seed_write_index;
  logic [63:0]             seed_write_data;
  logic                    schedule_write_valid;
  logic [7:0]              schedule_write_address;
  logic [31:0]             schedule_write_data;
  logic                    commit_valid;
  logic [8:0]              commit_count;
  logic                    commit_waiting;
  logic                    expand_enable;
  logic                    fill_start;
  logic [63:0]             fill_seed;
  logic                    fill_valid;
  logic [3:0]              fill_index;
  logic [63:0]             fill_data0;
  logic [63:0]             fill_data1;
  logic                    mask_swap;
  logic                    mask_block;
  logic                    mask_hold;
  logic                    start_block;
  logic                    admission_open;
  logic                    beat_valid;
  logic                    cmd_hold;
  logic                    obs_hold;
  logic                    dump_req;
  logic                    dump_ack;
  logic                    cmd_event_valid;
  logic [7:0]              cmd_event_code;
  logic                    cmd_event_ack;
  logic                    seq_event_valid;
  logic [7:0]              seq_event_code;
  logic [11:0]             seq_event_pattern;
  logic                    seq_event_ack;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  xru_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  xru_reset_sync u_log_reset (
    .clk(log_clk),
    .rst_n(log_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(log_side_rst_n)
  );

  // The core reset through two flops in clk, for every unit that drives a memory's pins or data that
  // the log memory takes: the command unit, the sequencer, the record builder's stages, tags and
  // counters, the S4 register and the pattern number. A pin that moved between edges could write a
  // kept row.
  xru_reset_edge_sync u_memory_reset (
    .clk(clk),
    .rst_n(1'b1),
    .edge_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(memory_rst_n)
  );

  // The log reset through two flops in clk. Every register on the core side that the log reset
  // clears sees it at the same edge, the one at which cap_ready falls.
  xru_reset_edge_sync u_log_edge_reset (
    .clk(clk),
    .rst_n(1'b1),
    .edge_rst_n(log_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(log_edge_rst_n)
  );

  // The admission register and the log FIFO's pointer request clear at once on the core reset, so
  // cap_ready falls and no record is handed to the log side after the core reset is asserted. The
  // record queue, the counter and event record state and the rest of the log FIFO's core side drive
  // the log memory's write port, so they see either reset only at an edge of clk. Both are library
  // cells, so that no reset net is rebuilt from other logic.
  sg13g2_and2_1 u_link_reset (
    .A(core_rst_n),
    .B(log_edge_rst_n),
    .X(link_rst_n)
  );

  sg13g2_and2_1 u_write_reset (
    .A(memory_rst_n),
    .B(log_edge_rst_n),
    .X(write_rst_n)
  );

  xru_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .pattern_rst_n(memory_rst_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_resp(cap_resp),
    .cap_exp(cap_exp),
    .cap_xmask(cap_xmask),
    .cap_first(cap_first),
    .cap_last(cap_last),
    .admission_open(admission_open),
    .core_open(core_open),
    .mask_hold(mask_hold),
    .start_block(start_block),
    .cmd_hold(cmd_hold),
    .obs_hold(obs_hold),
    .record_hold(record_hold),
    .fifo_used(fifo_used),
    .pending_records(pending_records),
    .s0_valid(s0_valid),
    .s0_pattern(s0_pattern),
    .s1_valid(s1_valid),
    .s1_first(s1_first),
    .s1_last(s1_last),
    .s1_failing(s1_failing),
    .s1_pattern(s1_pattern),
    .s1_shift(s1_shift),
    .s1_fail(s1_fail),
    .s1_x(s1_x)
  );

  xru_cmd u_cmd (
    .clk(clk),
    .rst_n(memory_rst_n),
    .port_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pm_valid(pm_valid),
    .pm_ready(pm_ready),
    .pm_data(pm_data),
    .taps(taps),
    .fill_busy(fill_start || fill_valid),
    .seed_write_valid(seed_write_valid),
    .seed_write_ready(seed_write_ready),
    .seed_write_index(seed_write_index),
    .seed_write_data(seed_write_data),
    .schedule_write_valid(schedule_write_valid),
    .schedule_write_address(schedule_write_address),
    .schedule_write_data(schedule_write_data),
    .commit_valid(commit_valid),
    .commit_count(commit_count),
    .commit_waiting(commit_waiting),
    .core_open(core_open),
    .seq_event_valid(seq_event_valid),
    .dump_req(dump_req),
    .dump_ack(dump_ack),
    .cmd_hold(cmd_hold),
    .cmd_event_valid(cmd_event_valid),
    .cmd_event_code(cmd_event_code),
    .cmd_event_ack(cmd_event_ack)
  );

  xru_sequencer #(
    .CHAINS(CHAINS)
  ) u_sequencer (
    .clk(clk),
    .rst_n(memory_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_first(cap_first),
    .cap_last(cap_last),
    .s0_pattern(s0_pattern),
    .seed_write_valid(seed_write_valid),
    .seed_write_ready(seed_write_ready),
    .seed_write_index(seed_write_index),
    .seed_write_data(seed_write_data),
    .schedule_write_valid(schedule_write_valid),
    .schedule_write_address(schedule_write_address),
    .schedule_write_data(schedule_write_data),
    .commit_valid(commit_valid),
    .commit_count(commit_count),
    .commit_waiting(commit_waiting),
    .expand_enable(expand_enable),
    .fill_start(fill_start),
    .fill_seed(fill_seed),
    .mask_swap(mask_swap),
    .mask_block(mask_block),
    .mask_hold(mask_hold),
    .start_block(start_block),
    .seq_event_valid(seq_event_valid),
    .seq_event_code(seq_event_code),
    .seq_event_pattern(seq_event_pattern),
    .seq_event_ack(seq_event_ack)
  );

  xru_expander #(
    .CHAINS(CHAINS)
  ) u_expander (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .taps(taps),
    .expand_enable(expand_enable),
    .fill_start(fill_start),
    .fill_seed(fill_seed),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data0(fill_data0),
    .fill_data1(fill_data1)
  );

  // Chain slices
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    xru_chain_slice #(
      .SLICE(s)
    ) u_slice (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .slice_enable(slice_enable),
      .fill_valid(fill_valid),
      .fill_index(fill_index),
      .fill_data0(fill_data0),
      .fill_data1(fill_data1),
      .mask_swap(mask_swap),
      .mask_block(mask_block),
      .s1_valid(s1_valid),
      .s1_failing(s1_failing),
      .s1_fail(s1_fail),
      .s1_x(s1_x),
      .s2_valid(s2_valid),
      .s2_failing(s2_failing),
      .s2_first(s2_first),
      .s2_last(s2_last),
      .s3_index(s3_index[s]),
      .s3_index_valid(s3_index_valid[s]),
      .s3_count(s3_count[s]),
      .drain_word(drain_words[64*s +: 64])
    );
  end

  xru_extract #(
    .CHAINS(CHAINS)
  ) u_extract (
    .clk(clk),
    .rst_n(memory_rst_n),
    .scan_en(scan_en),
    .extract_enable(s3_valid && s3_failing),
    .s3_index(s3_index),
    .s3_index_valid(s3_index_valid),
    .s3_count(s3_count),
    .s4_chain(s4_chain),
    .s4_count(s4_count),
    .s4_overflow(s4_overflow)
  );

  assign drain_start = s3_valid && s3_last;
  assign beat_valid = cap_valid && cap_ready;

  xru_obs_store #(
    .CHAINS(CHAINS)
  ) u_obs_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(cap_first),
    .beat_last(cap_last),
    .drain_start(drain_start),
    .drain_words(drain_words),
    .obs_hold(obs_hold),
    .omap_valid(omap_valid),
    .omap_ready(omap_ready),
    .omap_data(omap_data),
    .omap_last(omap_last)
  );

  xru_record u_record (
    .clk(clk),
    .rst_n(memory_rst_n),
    .enable_rst_n(core_rst_n),
    .link_rst_n(write_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .admission_open(admission_open),
    .s0_valid(s0_valid),
    .current_pattern(s0_pattern),
    .s1_valid(s1_valid),
    .s1_first(s1_first),
    .s1_last(s1_last),
    .s1_failing(s1_failing),
    .s1_pattern(s1_pattern),
    .s1_shift(s1_shift),
    .s1_fail(s1_fail),
    .slice_enable(slice_enable),
    .s2_valid(s2_valid),
    .s2_failing(s2_failing),
    .s2_first(s2_first),
    .s2_last(s2_last),
    .s3_valid(s3_valid),
    .s3_failing(s3_failing),
    .s3_last(s3_last),
    .s4_chain(s4_chain),
    .s4_count(s4_count),
    .s4_overflow(s4_overflow),
    .pending_records(pending_records),
    .record_hold(record_hold),
    .dump_req(dump_req),
    .dump_ack(dump_ack),
    .cmd_event_valid(cmd_event_valid),
    .cmd_event_code(cmd_event_code),
    .cmd_event_ack(cmd_event_ack),
    .seq_event_valid(seq_event_valid),
    .seq_event_code(seq_event_code),
    .seq_event_pattern(seq_event_pattern),
    .seq_event_ack(seq_event_ack),
    .core_open(core_open),
    .fifo_used(fifo_used),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_record_end(write_record_end)
  );

  xru_log_fifo u_log_fifo (
    .clk(clk),
    .write_rst_n(write_rst_n),
    .request_rst_n(link_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_record_end(write_record_end),
    .core_open(core_open),
    .fifo_used(fifo_used),
    .log_clk(log_clk),
    .log_rst_n(log_side_rst_n),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .log_data(log_data)
  );

endmodule
