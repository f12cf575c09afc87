`timescale 1ns/1ps

// Bench of its own for the registers clocked only on failing beats, checked at the ports against the model
module xru_first_fail_tb;

  import xru_pkg::*;
  import xru_tb_pkg::*;
  import xru_model_pkg::*;

  localparam int CHAINS = 384;
  localparam int MAP_WORDS = CHAINS / 64;
  localparam int SEEDS = 64;
  localparam int ROUNDS = 4;
  localparam real LOG_PERIOD_NS = 10.0;
  localparam real RESET_NS = 30.0;

  // Ports
  logic clk = 1'b0;
  logic log_clk = 1'b0;
  logic rst_n = 1'b1;
  logic log_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic cap_valid = 1'b0;
  logic cap_ready;
  logic [63:0] cap_resp = '0;
  logic [63:0] cap_exp = '0;
  logic [63:0] cap_xmask = '0;
  logic cap_first = 1'b0;
  logic cap_last = 1'b0;
  logic pm_valid = 1'b0;
  logic pm_ready;
  logic [63:0] pm_data = '0;
  logic omap_valid;
  logic omap_ready = 1'b0;
  logic [63:0] omap_data;
  logic omap_last;
  logic log_valid;
  logic log_ready = 1'b0;
  logic [31:0] log_data;

  xru dut (
    .clk(clk),
    .log_clk(log_clk),
    .rst_n(rst_n),
    .log_rst_n(log_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_resp(cap_resp),
    .cap_exp(cap_exp),
    .cap_xmask(cap_xmask),
    .cap_first(cap_first),
    .cap_last(cap_last),
    .pm_valid(pm_valid),
    .pm_ready(pm_ready),
    .pm_data(pm_data),
    .omap_valid(omap_valid),
    .omap_ready(omap_ready),
    .omap_data(omap_data),
    .omap_last(omap_last),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .log_data(log_data)
  );

  real period_ns = 7.14;
  real watchdog_ns = 2000000.0;
  int seed = 1;

  tb_random random;
  xru_model model;
  stream_checker log_check;
  stream_checker map_check;

  beat_t west_queue[$];
  logic [63:0] north_queue[$];
  bit powered = 0;
  longint edge_count = -1;
  longint beats_taken = 0;
  longint failing_taken = 0;
  int patterns_queued = 0;
  int failing_queued = 0;
  int dumps_sent = 0;

  // Core clock, rising edge: transfers on the values just before the edge, then the model
  always @(posedge clk) begin
    edge_count++;
    model.advance(edge_count);
    if (powered && rst_n && cap_valid && cap_ready === 1'b1)
      take_beat();
    if (powered && rst_n && pm_valid && pm_ready === 1'b1)
      model.north_word(north_queue.pop_front(), edge_count);
    if (powered && rst_n && omap_ready && omap_valid === 1'b1)
      map_check.add_received({omap_last, omap_data});
    while (model.log_expect.size() > 0)
      log_check.add_expected({33'd0, model.log_expect.pop_front()}, 0);
    while (model.map_expect.size() > 0)
      map_check.add_expected(model.map_expect.pop_front(), 0);
  end

  function automatic void take_beat();
    beat_t beat;
    beat = west_queue.pop_front();
    model.beat(beat.resp, beat.exp, beat.xmask, beat.first, beat.last, edge_count);
    beats_taken++;
    if (beat_fails(beat))
      failing_taken++;
  endfunction

  // Core clock, falling edge: drive the next edge. A beat on offer stays until it is taken.
  always @(negedge clk) begin
    cap_valid = powered && west_queue.size() > 0;
    if (cap_valid) begin
      cap_resp = west_queue[0].resp;
      cap_exp = west_queue[0].exp;
      cap_xmask = west_queue[0].xmask;
      cap_first = west_queue[0].first;
      cap_last = west_queue[0].last;
    end
    pm_valid = powered && north_queue.size() > 0;
    if (pm_valid)
      pm_data = north_queue[0];
    omap_ready = powered;
    if (powered && $isunknown({cap_ready, pm_ready, omap_valid}))
      tb_error("a control output of the core domain is unknown");
  end

  // Log clock
  always @(negedge log_clk) begin
    log_ready = powered;
    if (powered && $isunknown(log_valid))
      tb_error("log_valid is unknown");
  end

  always @(posedge log_clk)
    if (powered && log_rst_n && log_ready && log_valid === 1'b1)
      log_check.add_received({33'd0, log_data});

  // Waiting
  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (west_queue.size() > 0 || north_queue.size() > 0)
      @(negedge clk);
  endtask

  task automatic wait_drained(int limit_cycles = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
      if (west_queue.size() == 0 && north_queue.size() == 0 && log_check.outstanding() == 0 &&
          map_check.outstanding() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // Both resets pulsed once before the first clock edge and once with the clocks running
  task automatic start_up();
    #(1.0);
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    #(RESET_NS + 2.0);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    #(40.0);
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    #(60.0);
    @(negedge clk);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    powered = 1;
  endtask

  // Beats
  // A failing beat with about three outputs in four X, so that it observes fewer chains than the
  // passing beats around it
  function automatic beat_t narrow_failing_beat();
    beat_t beat;
    logic [63:0] fail;
    int chain;
    beat = quiet_beat(random, 0);
    fail = '0;
    for (int n = random.range(1, 3); n > 0; n--) begin
      chain = random.below(CHAINS);
      fail[code_output_a(chain)] = 1'b1;
      if (random.chance(70))
        fail[code_output_b(chain)] = 1'b1;
      fail[code_output_d(chain)] = 1'b1;
    end
    beat.xmask = ~random.sparse(2) & ~fail;
    beat.resp = ((beat.exp ^ fail) & ~beat.xmask) | (random.next64() & beat.xmask);
    return beat;
  endfunction

  function automatic beat_t any_failing_beat();
    case (random.below(3))
      0: return failing_beat(random, CHAINS);
      1: return mask_probe_beat(random, CHAINS);
      default: return narrow_failing_beat();
    endcase
  endfunction

  function automatic beat_t passing_beat();
    beat_t beat;
    beat = quiet_beat(random, 0);
    case (random.below(4))
      0: ;
      1: beat.xmask = random.sparse(1);
      2: beat.xmask = ~random.sparse(2);
      default: beat.xmask = '1;
    endcase
    beat.resp = (beat.exp & ~beat.xmask) | (random.next64() & beat.xmask);
    return beat;
  endfunction

  // A group of patterns, each with a new mask every eighth shift and failing only at the shifts given
  // (-1 for none), followed by a counter dump
  task automatic run_group(string name, int lengths[$], int first_fails[$], int second_fails[$]);
    logic [31:0] entries[$];
    int failing_before;
    int maps_before;
    int records_before;
    beat_t beat;

    foreach (lengths[p]) begin
      entries.push_back(schedule_entry(1, random.below(SEEDS), 0));
      for (int shift = 8; shift < lengths[p]; shift += 8)
        entries.push_back(schedule_entry(0, random.below(SEEDS), shift));
    end
    north_queue.push_back(schedule_header(0, entries.size()));
    foreach (entries[n])
      north_queue.push_back(64'(entries[n]));
    north_queue.push_back(commit_header(entries.size()));
    wait_idle();
    wait_clk(3);

    failing_before = failing_queued;
    maps_before = map_check.matched;
    records_before = log_check.type_matched[REC_FAILURE];
    foreach (lengths[p]) begin
      for (int shift = 0; shift < lengths[p]; shift++) begin
        if (shift == first_fails[p] || shift == second_fails[p]) begin
          beat = shift == 0 && random.chance(60) ? narrow_failing_beat() : any_failing_beat();
          failing_queued++;
        end else begin
          beat = passing_beat();
        end
        beat.first = shift == 0;
        beat.last = shift == lengths[p] - 1;
        west_queue.push_back(beat);
      end
    end
    patterns_queued += lengths.size();
    wait_idle();

    north_queue.push_back(dump_header());
    dumps_sent++;
    wait_drained();
    void'(log_check.settle(name));
    void'(map_check.settle(name));
    $display("SUMMARY %s: %0d patterns, %0d maps and %0d of %0d failure records matched", name, lengths.size(),
             map_check.matched - maps_before, log_check.type_matched[REC_FAILURE] - records_before,
             failing_queued - failing_before);
  endtask

  initial begin
    int lengths[$];
    int first_fails[$];
    int second_fails[$];
    logic [63:0] seed_value;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed) + 5000);
    model = new(CHAINS);
    log_check = new("log", 1, MAP_WORDS);
    map_check = new("map", 0, MAP_WORDS);
    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(1.37);
        forever #(LOG_PERIOD_NS / 2.0) log_clk = !log_clk;
      end
      begin
        #(watchdog_ns);
        tb_error($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    start_up();

    // Seeds, the last of them 0, which leaves every chain unmasked
    north_queue.push_back(seed_header(0, SEEDS));
    for (int n = 0; n < SEEDS; n++) begin
      seed_value = n == SEEDS - 1 ? 64'd0 : random.next64();
      north_queue.push_back(seed_value);
    end

    // Each round draws new beats and masks
    for (int round = 0; round < ROUNDS; round++) begin
      // Only the first shift fails
      lengths = '{2, 3, 4, 5, 8, 9, 12, 16, 17, 24, 31, 40, 63, 64, 100};
      first_fails.delete();
      second_fails.delete();
      foreach (lengths[p]) begin
        first_fails.push_back(0);
        second_fails.push_back(-1);
      end
      run_group($sformatf("round %0d, first shift failing", round), lengths, first_fails, second_fails);

      // Only the last shift fails
      lengths = '{2, 3, 8, 16, 33, 50, 1, 20};
      first_fails.delete();
      second_fails.delete();
      foreach (lengths[p]) begin
        first_fails.push_back(lengths[p] - 1);
        second_fails.push_back(-1);
      end
      run_group($sformatf("round %0d, last shift failing", round), lengths, first_fails, second_fails);

      // The first shift and one long after it, with passing patterns between
      lengths = '{40, 30, 60, 100, 24, 64, 48};
      first_fails = '{0, -1, 0, 0, -1, 0, 0};
      second_fails = '{31, -1, 45, 90, -1, 63, 1};
      run_group($sformatf("round %0d, first and a late shift failing", round), lengths, first_fails, second_fails);
    end

    wait_drained();
    finish_run();
  end

  task automatic finish_run();
    log_check.finish();
    map_check.finish();
    if (west_queue.size() > 0)
      tb_error($sformatf("%0d beats were never taken", west_queue.size()));
    if (map_check.matched != patterns_queued)
      tb_error($sformatf("%0d maps compared for %0d patterns", map_check.matched, patterns_queued));
    if (log_check.type_matched[REC_FAILURE] != failing_queued)
      tb_error($sformatf("%0d failure records compared for %0d failing beats", log_check.type_matched[REC_FAILURE],
                         failing_queued));
    if (log_check.type_matched[REC_COUNTER] != dumps_sent)
      tb_error($sformatf("%0d counter records compared for %0d dumps", log_check.type_matched[REC_COUNTER],
                         dumps_sent));
    if (log_check.type_matched[REC_EVENT] != 0)
      tb_error($sformatf("%0d event records, expected none", log_check.type_matched[REC_EVENT]));
    $display("SUMMARY first fail: %0d beats (%0d failing), %0d maps, %0d failure and %0d counter records matched",
             beats_taken, failing_taken, map_check.matched, log_check.type_matched[REC_FAILURE],
             log_check.type_matched[REC_COUNTER]);
    $display("FIGURE cycles %0d", edge_count + 1);
    if (error_count == 0)
      $display("FIRST FAIL PASS");
    else
      $display("FIRST FAIL FAIL (%0d errors)", error_count);
    $finish(0);
  endtask

endmodule
