`timescale 1ns/1ps

// Refused pattern starts driven to their longest refusals and timed at the ports
module xru_refusal_probe;

  import xru_pkg::*;
  import xru_tb_pkg::*;

  localparam int CHAINS = 384;
  localparam int FILL = (CHAINS + 127) / 128;
  localparam real PERIOD_NS = 7.14;
  localparam real LOG_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int TAKE_LIMIT = 2000;

  // A mismatch's own event record closes the west port until it is written, and it is written
  // only after a failing mismatching beat's own record. With the log idle that lets the next beat
  // in at m + 10, or m + 11 after a failing beat, which decides the take after a short skip.
  localparam int EVENT_HOLD = 10;
  localparam int FAILING_EVENT_HOLD = 11;

  // Ports
  logic clk = 1'b0;
  logic log_clk = 1'b0;
  logic rst_n = 1'b1;
  logic log_rst_n = 1'b1;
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
  logic [63:0] omap_data;
  logic omap_last;
  logic log_valid;
  logic [31:0] log_data;

  xru #(
    .CHAINS(CHAINS)
  ) dut (
    .clk(clk),
    .log_clk(log_clk),
    .rst_n(rst_n),
    .log_rst_n(log_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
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
    .omap_ready(1'b1),
    .omap_data(omap_data),
    .omap_last(omap_last),
    .log_valid(log_valid),
    .log_ready(1'b1),
    .log_data(log_data)
  );

  // +tighten=N takes N edges off every bound and off every figure that a case must reach exactly
  int tighten = 0;

  initial begin
    void'($value$plusargs("tighten=%d", tighten));
    fork
      forever #(PERIOD_NS / 2.0) clk = !clk;
      begin
        #(1.37);
        forever #(LOG_PERIOD_NS / 2.0) log_clk = !log_clk;
      end
    join_none
  end

  tb_random random = new(7);
  longint edge_count = -1;
  event edge_done;

  // West driver. Beats are offered and taken in order, so a beat's serial number indexes both lists.
  beat_t west_queue[$];
  bit west_presenting = 0;
  longint beats_queued = 0;
  longint offer_edge[$];
  longint take_edge[$];

  // North driver. A word with after_beat set waits until that beat has been offered for `delay`
  // edges. A word taken at edge t is processed at t + 1.
  typedef struct {
    logic [63:0] data;
    longint after_beat;
    int delay;
  } command_t;

  command_t north_queue[$];
  bit north_presenting = 0;
  longint commit_edge[$];

  // Event records on the east port
  logic [7:0] events[$];

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && cap_valid && cap_ready === 1'b1) begin
      take_edge.push_back(edge_count);
      void'(west_queue.pop_front());
      west_presenting = 0;
    end
    if (rst_n && pm_valid && pm_ready === 1'b1) begin
      if (north_queue[0].data[63:60] == OP_COMMIT)
        commit_edge.push_back(edge_count + 1);
      void'(north_queue.pop_front());
      north_presenting = 0;
    end
    -> edge_done;
  end

  always @(negedge clk) begin
    if (!west_presenting && west_queue.size() > 0) begin
      west_presenting = 1;
      offer_edge.push_back(edge_count + 1);
    end
    cap_valid = west_presenting;
    if (west_presenting) begin
      cap_resp = west_queue[0].resp;
      cap_exp = west_queue[0].exp;
      cap_xmask = west_queue[0].xmask;
      cap_first = west_queue[0].first;
      cap_last = west_queue[0].last;
    end

    if (!north_presenting && north_queue.size() > 0)
      if (north_queue[0].after_beat < 0 ||
          (offer_edge.size() > north_queue[0].after_beat &&
           edge_count + 1 >= offer_edge[north_queue[0].after_beat] + north_queue[0].delay))
        north_presenting = 1;
    pm_valid = north_presenting;
    if (north_presenting)
      pm_data = north_queue[0].data;
  end

  always @(posedge log_clk)
    if (log_rst_n && log_valid === 1'b1 && log_data[31] && log_data[30:29] == REC_EVENT)
      events.push_back(log_data[7:0]);

  // Stimulus
  task automatic command(logic [63:0] data, longint after_beat = -1, int delay = 0);
    command_t word;
    word.data = data;
    word.after_beat = after_beat;
    word.delay = delay;
    north_queue.push_back(word);
  endtask

  task automatic write_schedule(logic [31:0] entries[$]);
    command(schedule_header(0, entries.size()));
    foreach (entries[n])
      command({32'd0, entries[n]});
  endtask

  function automatic longint queue_beats(int length, bit ends);
    beat_t beat;
    longint first_beat;
    first_beat = beats_queued;
    for (int shift = 0; shift < length; shift++) begin
      beat = quiet_beat(random, 0);
      beat.first = shift == 0;
      beat.last = ends && shift == length - 1;
      west_queue.push_back(beat);
      beats_queued++;
    end
    return first_beat;
  endfunction

  function automatic logic [31:0] change(int shift);
    return schedule_entry(0, random.below(64), shift);
  endfunction

  function automatic logic [31:0] pattern_entry();
    return schedule_entry(1, random.below(64), 0);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  task automatic wait_taken(longint beat, string where);
    int waited;
    waited = 0;
    while (take_edge.size() <= beat && waited < TAKE_LIMIT) begin
      @(edge_done);
      waited++;
    end
    if (take_edge.size() <= beat)
      tb_error($sformatf("%s: beat %0d not taken within %0d edges", where, beat, TAKE_LIMIT));
  endtask

  task automatic wait_north(string where);
    int waited;
    waited = 0;
    while (north_queue.size() > 0 && waited < TAKE_LIMIT) begin
      @(edge_done);
      waited++;
    end
    if (north_queue.size() > 0)
      tb_error($sformatf("%s: %0d north words not taken", where, north_queue.size()));
  endtask

  // Both domains reset, with whatever is still queued dropped. The seed and schedule memories
  // keep their contents.
  task automatic reset_block();
    @(negedge clk);
    west_queue.delete();
    west_presenting = 0;
    cap_valid = 1'b0;
    if (offer_edge.size() > take_edge.size())
      void'(offer_edge.pop_back());
    beats_queued = take_edge.size();
    north_queue.delete();
    north_presenting = 0;
    pm_valid = 1'b0;
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    wait_edges(4);
    events.delete();
  endtask

  task automatic expect_events(logic [7:0] codes[$], string where);
    wait_edges(60);
    if (events.size() != codes.size())
      tb_error($sformatf("%s: %0d event records, expected %0d", where, events.size(), codes.size()));
    else
      foreach (codes[n])
        if (events[n] != codes[n])
          tb_error($sformatf("%s: event record %0d has code 0x%02h, expected 0x%02h", where, n, events[n],
                             codes[n]));
  endtask

  // Checks
  int checked = 0;

  function automatic void check_at_most(longint value, longint bound, string what, string where);
    checked++;
    if (value > bound - tighten)
      tb_error($sformatf("%s: %s is %0d, over its bound of %0d", where, what, value, bound - tighten));
  endfunction

  function automatic void check_exactly(longint value, longint expected, string what, string where);
    checked++;
    if (value != expected - tighten)
      tb_error($sformatf("%s: %s is %0d, expected exactly %0d", where, what, value, expected - tighten));
  endfunction

  // A commit processed during a refusal. P1 applies an entry at t, either its first entry or a
  // change at shift 1, and the restart R offered at o = t + 1 waits F edges for the fill of the
  // next first entry. A commit of a new bank is processed at c = o + offset. Unless R can be
  // judged at c, it then switches to that bank, whose entry 0 has not been read yet, and is taken
  // at c + F + 6. The last such c is o + F - 1, which gives the longest refusal, 2F + 5 edges.
  int commit_refusal_max = 0;
  string commit_refusal_case = "";

  task automatic commit_episode(bit after_change, int offset);
    logic [31:0] first_bank[$];
    logic [31:0] second_bank[$];
    longint applier;
    longint restart;
    longint offer;
    longint take;
    longint processed;
    int refusal;
    string where;

    where = $sformatf("commit during a refusal after a %s, c = o%s%0d", after_change ? "mask change" : "start",
                      offset < 0 ? "" : "+", offset);
    reset_block();
    first_bank = {pattern_entry(), pattern_entry()};
    if (after_change)
      first_bank.push_back(change(1));
    first_bank.push_back(pattern_entry());
    first_bank.push_back(pattern_entry());
    second_bank = {pattern_entry(), change(12)};
    write_schedule(first_bank);
    command(commit_header(first_bank.size()));
    void'(queue_beats(24, 1));
    write_schedule(second_bank);
    applier = queue_beats(after_change ? 2 : 1, 0) + (after_change ? 1 : 0);
    restart = queue_beats(8, 1);
    if (offset >= 1)
      command(commit_header(second_bank.size()), restart, offset - 1);
    else
      command(commit_header(second_bank.size()), applier + offset, 0);
    wait_taken(restart + 7, where);
    wait_north(where);
    expect_events({}, where);
    if (take_edge.size() <= restart + 7 || commit_edge.size() == 0)
      return;

    offer = offer_edge[restart];
    take = take_edge[restart];
    processed = commit_edge[commit_edge.size() - 1];
    refusal = int'(take - offer);
    if (offer != take_edge[applier] + 1 || processed - offer != offset)
      tb_error($sformatf("%s: stimulus missed, R offered at %0d after the apply at %0d, commit processed at %0d",
                         where, offer, take_edge[applier], processed));
    if (processed >= offer && processed < take) begin
      check_at_most(take, processed + FILL + 6, "the take", where);
      check_exactly(take, processed + FILL + 6, "the take", where);
    end else if (processed < offer) begin
      check_at_most(take, offer + FILL + 6, "the take", where);
    end else begin
      check_at_most(take, offer + FILL, "the take", where);
      check_exactly(take, offer + FILL, "the take", where);
    end
    check_at_most(refusal, 2 * FILL + 5, "the refusal", where);
    if (refusal > commit_refusal_max) begin
      commit_refusal_max = refusal;
      commit_refusal_case = where;
    end
    $display("SUMMARY %s: R offered at %0d, commit processed at %0d, taken at %0d, refused %0d edges", where, offer,
             processed, take, refusal);
  endtask

  // The longest refusal without a commit during it. The restart R at shift 12 of P0 finds a
  // commit waiting and six of P0's changes still to come. It drops them, turns the fetch to the
  // new bank at o + 1 and is taken at o + F + 6. A second commit offered from o + delay on waits
  // for that switch, so it cannot lengthen the refusal. With ends set, P0 ends at shift 11
  // instead, the cap_last at l drops the changes and turns the fetch at l + 1, and the start
  // offered after it is taken at l + F + 6.
  int switch_refusal_max = 0;
  int switch_refusal_min = 1000;

  task automatic switch_episode(int delay, bit ends = 0);
    logic [31:0] first_bank[$];
    logic [31:0] second_bank[$];
    longint opening;
    longint restart;
    longint offer;
    longint take;
    int refusal;
    string where;

    if (ends)
      where = "start after a cap_last with a commit waiting";
    else if (delay < 0)
      where = "switch with a commit waiting";
    else
      where = $sformatf("switch with a commit waiting, second commit offered at o+%0d", delay);
    reset_block();
    first_bank = {pattern_entry()};
    for (int n = 0; n < 6; n++)
      first_bank.push_back(change(16 + 8 * n));
    first_bank.push_back(pattern_entry());
    second_bank = {pattern_entry(), change(12)};
    write_schedule(first_bank);
    command(commit_header(first_bank.size()));
    opening = queue_beats(12, ends);
    restart = queue_beats(8, 1);
    write_schedule(second_bank);
    command(commit_header(second_bank.size()), opening + 6, 0);
    if (delay >= 0)
      command(commit_header(first_bank.size()), restart, delay);
    wait_taken(restart + 7, where);
    wait_north(where);
    expect_events({}, where);
    if (take_edge.size() <= restart + 7 || commit_edge.size() < 2)
      return;

    offer = offer_edge[restart];
    take = take_edge[restart];
    refusal = int'(take - offer);
    if (commit_edge[commit_edge.size() - (delay >= 0 ? 2 : 1)] >= offer || offer != take_edge[restart - 1] + 1)
      tb_error($sformatf("%s: stimulus missed, R offered at %0d", where, offer));
    check_at_most(refusal, 2 * FILL + 5, "the refusal", where);
    if (ends) begin
      check_at_most(take, take_edge[restart - 1] + FILL + 6, "the take", where);
      check_exactly(take, take_edge[restart - 1] + FILL + 6, "the take", where);
      $display("SUMMARY %s: cap_last at %0d, start taken at l + %0d, refused %0d edges", where, take_edge[restart - 1],
               take - take_edge[restart - 1], refusal);
      return;
    end
    check_at_most(take, offer + FILL + 6, "the take", where);
    check_exactly(take, offer + FILL + 6, "the take", where);
    if (refusal > switch_refusal_max)
      switch_refusal_max = refusal;
    if (refusal < switch_refusal_min)
      switch_refusal_min = refusal;
    $display("SUMMARY %s: R offered at %0d, taken at %0d, refused %0d edges", where, offer, take, refusal);
  endtask

  // A mismatch and its skip. The start S1 is taken at m and meets an entry without first, either
  // entry 0 of a new bank or entry 1 after a pattern that applied entry 0. The start S2 is offered
  // at m + 1 while the n entries are skipped. The skip ends on an entry with first set, which S2
  // applies, or at the end of the bank, where S2 is an underrun. With failing set, S1 fails. With
  // late_commit set, a commit of another bank is processed at m + late_commit, during S2's refusal.
  //
  // The first two entries of the skip are already in the slots and go at m + 1 and m + 2, and
  // each later one three cycles after the one before, the n-th at m + 3n - 4. At the end of the
  // bank S2 is taken two edges after the last entry goes, at m + 3n - 2 (m + 3 for one entry). A
  // first entry behind the skip starts its fill at m + 3n - 2, so S2 is taken at m + 3n + F - 2.
  function automatic int skip_reach(int skipped, bit ends_on_first, bit failing);
    int reach;
    int hold;
    if (ends_on_first)
      reach = 3 * skipped + FILL - 2;
    else
      reach = skipped == 1 ? 3 : 3 * skipped - 2;
    hold = failing ? FAILING_EVENT_HOLD : EVENT_HOLD;
    return reach > hold ? reach : hold;
  endfunction

  task automatic skip_episode(string name, bit at_switch, int skipped, bit ends_on_first, bit failing,
                              int late_commit, output int after_mismatch, output int refusal);
    logic [31:0] bank[$];
    logic [31:0] second_bank[$];
    logic [7:0] codes[$];
    longint mismatch;
    longint second;
    longint offer;
    longint take;
    longint processed;
    int bound;
    string where;

    where = $sformatf("%s: skip of %0d from entry %0d to %s", name, skipped, at_switch ? 0 : 1,
                      ends_on_first ? "a first entry" : "the end of the bank");
    if (failing)
      where = {where, ", failing mismatch"};
    if (late_commit > 0)
      where = $sformatf("%s, c = m+%0d", where, late_commit);
    after_mismatch = -1;
    refusal = -1;
    reset_block();
    if (!at_switch)
      bank.push_back(pattern_entry());
    for (int n = 0; n < skipped; n++)
      bank.push_back(change(100 + n));
    if (ends_on_first)
      bank.push_back(pattern_entry());
    write_schedule(bank);
    command(commit_header(bank.size()));
    if (!at_switch)
      void'(queue_beats(8, 1));
    mismatch = queue_beats(1, 0);
    if (failing)
      west_queue[west_queue.size() - 1].resp[0] = !west_queue[west_queue.size() - 1].resp[0];
    second = queue_beats(ends_on_first || late_commit > 0 ? 4 : 1, ends_on_first || late_commit > 0);
    if (late_commit > 0) begin
      second_bank = {pattern_entry(), change(12)};
      write_schedule(second_bank);
      command(commit_header(second_bank.size()), second, late_commit - 2);
    end
    wait_taken(beats_queued - 1, where);
    wait_north(where);
    codes = {EV_MISMATCH};
    if (!ends_on_first && late_commit == 0)
      codes.push_back(EV_UNDERRUN);
    expect_events(codes, where);
    if (take_edge.size() < beats_queued)
      return;

    offer = offer_edge[second];
    take = take_edge[second];
    after_mismatch = int'(take - take_edge[mismatch]);
    refusal = int'(take - offer);
    if (offer != take_edge[mismatch] + 1)
      tb_error($sformatf("%s: stimulus missed, S2 offered at %0d and not at m + 1", where, offer));
    if (late_commit > 0) begin
      processed = commit_edge[commit_edge.size() - 1];
      if (processed != take_edge[mismatch] + late_commit)
        tb_error($sformatf("%s: stimulus missed, commit processed at %0d", where, processed));
      if (processed < take) begin
        check_at_most(take, processed + FILL + 6, "the take", where);
        check_exactly(take, processed + FILL + 6, "the take", where);
      end else begin
        check_at_most(after_mismatch, skip_reach(skipped, ends_on_first, failing), "the take after m", where);
        check_exactly(after_mismatch, skip_reach(skipped, ends_on_first, failing), "the take after m", where);
      end
      $display("SUMMARY %s: m = %0d, S2 taken at c + %0d, refused %0d edges", where, take_edge[mismatch],
               take - processed, refusal);
      return;
    end
    bound = skip_reach(skipped, ends_on_first, failing);
    check_at_most(after_mismatch, bound, "the take after m", where);
    check_exactly(after_mismatch, bound, "the take after m", where);
    $display("SUMMARY %s: m = %0d, S2 taken at m + %0d, bound m + %0d, refused %0d edges", where,
             take_edge[mismatch], after_mismatch, bound, refusal);
  endtask

  // Runs
  int skip_counts[6] = '{1, 2, 3, 4, 6, 10};

  initial begin
    int after_mismatch;
    int refusal;
    int full_reach;
    int full_take;
    int full_refusal;
    int late_refusal;

    // Every error is printed, since the check of the probe on bad inputs looks for each kind of case
    error_print_limit = 1000;

    // Both resets before the first clock edge, so that no assertion sees unknown state
    #(1.0);
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    wait_edges(4);
    command(seed_header(0, 64));
    for (int n = 0; n < 64; n++)
      command(random.next64());
    wait_north("seed write");

    // Refusals outside a skip, at most 2F + 5 edges
    for (int offset = -1; offset <= FILL + 2; offset++)
      commit_episode(0, offset);
    for (int offset = 1; offset <= FILL + 2; offset++)
      commit_episode(1, offset);
    switch_episode(-1);
    for (int delay = 0; delay <= FILL + 5; delay++)
      switch_episode(delay);
    switch_episode(-1, 1);
    check_exactly(commit_refusal_max, 2 * FILL + 5, "the longest refusal", "commit during a refusal");

    // A full bank skipped after a mismatch at entry 0, to its end or to entry 255
    full_reach = skip_reach(256, 0, 0) > skip_reach(255, 1, 0) ? skip_reach(256, 0, 0) : skip_reach(255, 1, 0);
    full_take = 0;
    full_refusal = 0;
    for (int first = 0; first < 2; first++) begin
      skip_episode("full bank", 1, first ? 255 : 256, first, 0, 0, after_mismatch, refusal);
      check_at_most(refusal, full_reach - 1, "the refusal", "full bank");
      if (after_mismatch > full_take)
        full_take = after_mismatch;
      if (refusal > full_refusal)
        full_refusal = refusal;
    end
    check_exactly(full_refusal, full_reach - 1, "the longest refusal", "full bank");

    // A commit processed on the last refused edge of that skip, and one at its take
    late_refusal = 0;
    for (int first = 0; first < 2; first++) begin
      skip_episode("full bank", 1, first ? 255 : 256, first, 0, skip_reach(first ? 255 : 256, first, 0) - 1,
                   after_mismatch, refusal);
      check_at_most(refusal, full_reach + FILL + 4, "the refusal with a commit", "full bank");
      if (refusal > late_refusal)
        late_refusal = refusal;
    end
    check_exactly(late_refusal, full_reach + FILL + 4, "the longest refusal with a commit", "full bank");
    skip_episode("full bank", 1, 255, 1, 0, skip_reach(255, 1, 0), after_mismatch, refusal);

    // Skips of n entries to the end of a bank or to a first entry, and behind a failing mismatch
    for (int at_switch = 0; at_switch < 2; at_switch++)
      for (int first = 0; first < 2; first++)
        foreach (skip_counts[k])
          skip_episode("short skip", at_switch, skip_counts[k], first, 0, 0, after_mismatch, refusal);
    for (int first = 0; first < 2; first++)
      foreach (skip_counts[k])
        skip_episode("short skip", 0, skip_counts[k], first, 1, 0, after_mismatch, refusal);

    $display("SUMMARY longest refusal with a commit during it, outside a skip: %0d edges (%s), bound 2F + 5 = %0d",
             commit_refusal_max, commit_refusal_case, 2 * FILL + 5);
    $display("SUMMARY switch with a commit waiting: refused %0d to %0d edges, bound F + 6 = %0d", switch_refusal_min,
             switch_refusal_max, FILL + 6);
    $display("SUMMARY full bank: taken at m + %0d, refused %0d edges, bound m + %0d and %0d edges", full_take,
             full_refusal, full_reach, full_reach - 1);
    $display("SUMMARY full bank with a commit on its last refused edge: refused %0d edges, bound %0d", late_refusal,
             full_reach + FILL + 4);
    $display("FIGURE refusal_commit_edges %0d", commit_refusal_max);
    $display("FIGURE refusal_switch_edges %0d", switch_refusal_max);
    $display("FIGURE refusal_full_bank_edges %0d", full_refusal);
    $display("FIGURE refusal_full_bank_commit_edges %0d", late_refusal);
    if (checked == 0)
      tb_error("nothing was checked");
    if (error_count == 0) begin
      $display("REFUSAL PROBE PASS (%0d checks)", checked);
    end else begin
      $display("REFUSAL PROBE FAIL (%0d errors in %0d checks)", error_count, checked);
      $fatal(1, "refusal probe failed");
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $fatal(1, "refusal probe still running after 2 ms");
  end

endmodule
