`timescale 1ns/1ps

// Corner cases of the resets, the counter record, the taps and admission, one case a run
package xru_corner_probe_pkg;

  // Memory control pins, {enable, write, address} by probe path
  int pin_probes = 0;
  bit pin_watch = 0;
  string pin_changes[$];
  logic [9:0] pin_state[string];

  // Log memory writes
  typedef struct {
    realtime at;
    logic [31:0] data;
  } log_write_t;

  int log_probes = 0;
  log_write_t log_writes[$];

  // Log memory write port pins, {enable, address, data}
  bit log_pin_watch = 0;
  string log_pin_changes[$];
  logic [40:0] log_pin_state;

  // Mask fills, stamped with the falling clk edge after their first load
  typedef struct {
    realtime at;
    logic [15:0][63:0] words;
  } fill_t;

  int fill_probes = 0;
  fill_t fills[$];

endpackage

module xru_corner_pin_probe (
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  import xru_corner_probe_pkg::*;

  // The observability ring uses the same memory, and the core reset clears it, so only the
  // sequencer's seed and schedule memories are watched
  bit watched = 0;

  function automatic bit sequencer_memory(string path);
    for (int n = 0; n + 7 < path.len(); n++)
      if (path.substr(n, n + 6) == "g_seed[" || (n + 10 < path.len() && path.substr(n, n + 10) == "g_schedule["))
        return 1;
    return 0;
  endfunction

  initial begin
    watched = sequencer_memory($sformatf("%m"));
    if (watched)
      pin_probes++;
  end

  always @(enable or write or address)
    if (watched) begin
      pin_state[$sformatf("%m")] = {enable, write, address};
      if (pin_watch)
        pin_changes.push_back($sformatf("%m: enable %b write %b address %02h at %0.3f ns", enable, write, address,
                                        $realtime));
    end

endmodule

bind xru_sram_1p_256x64 xru_corner_pin_probe u_corner_pin_probe (
  .enable(enable),
  .write(write),
  .address(address)
);

bind xru_sram_1p_256x32 xru_corner_pin_probe u_corner_pin_probe (
  .enable(enable),
  .write(write),
  .address(address)
);

module xru_corner_log_probe (
  input logic        clk_a,
  input logic        write_enable,
  input logic [7:0]  write_address,
  input logic [31:0] write_data
);

  import xru_corner_probe_pkg::*;

  initial
    log_probes++;

  always @(posedge clk_a)
    if (write_enable === 1'b1)
      log_writes.push_back('{$realtime, write_data});

  always @(write_enable or write_address or write_data) begin
    log_pin_state = {write_enable, write_address, write_data};
    if (log_pin_watch)
      log_pin_changes.push_back($sformatf("enable %b address %02h data %08h at %0.3f ns", write_enable, write_address,
                                          write_data, $realtime));
  end

endmodule

bind xru_sram_2p_256x32 xru_corner_log_probe u_corner_log_probe (
  .clk_a(clk_a),
  .write_enable(write_enable),
  .write_address(write_address),
  .write_data(write_data)
);

module xru_corner_fill_probe (
  input logic        clk,
  input logic        fill_valid,
  input logic [3:0]  fill_index,
  input logic [63:0] fill_data0,
  input logic [63:0] fill_data1
);

  import xru_corner_probe_pkg::*;

  initial
    fill_probes++;

  // The fill registers load on a gated clock, so they are read at the falling edge
  always @(negedge clk)
    if (fill_valid === 1'b1) begin
      if (fill_index == 4'd0 || fills.size() == 0) begin
        fill_t fill;
        fill.at = $realtime;
        fill.words = '0;
        fills.push_back(fill);
      end
      fills[fills.size() - 1].words[fill_index] = fill_data0;
      fills[fills.size() - 1].words[fill_index + 1] = fill_data1;
    end

endmodule

bind xru_expander xru_corner_fill_probe u_corner_fill_probe (
  .clk(clk),
  .fill_valid(fill_valid),
  .fill_index(fill_index),
  .fill_data0(fill_data0),
  .fill_data1(fill_data1)
);

module xru_corner_probe;

  import xru_pkg::*;
  import xru_tb_pkg::*;
  import xru_corner_probe_pkg::*;

  localparam int CHAINS = 384;
  localparam int WORDS = CHAINS / 64;
  localparam int FILL = (CHAINS + 127) / 128;
  localparam real LOG_PERIOD_NS = 10.0;
  localparam real LOG_PHASE_NS = 1.37;
  localparam real RESET_NS = 40.0;
  localparam real LOG_RESET_NS = 30.0;
  localparam real SHIFT_PERIOD_NS = 20.0;
  localparam int SHIFT_CYCLES = 2000;
  localparam int WAIT_LIMIT = 2000;
  localparam int DUMP_OFFSET_FIRST = 20;
  localparam int DUMP_OFFSET_LAST = 50;
  localparam int ADMISSION_TAKES = 16;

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
  logic omap_ready = 1'b1;
  logic [63:0] omap_data;
  logic omap_last;
  logic log_valid;
  logic log_ready = 1'b1;
  logic [31:0] log_data;

  xru #(
    .CHAINS(CHAINS)
  ) dut (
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

  // Settings
  string case_name = "";
  real period_ns = 7.14;
  int counter_tags = 0;

  // Both clocks stop low while clocks_held is set. In scan shift one process drives them in phase.
  bit clocks_held = 0;
  bit scan_clocks = 0;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("tagged=%d", counter_tags));
    fork
      forever begin
        #(period_ns / 2.0);
        if (!scan_clocks)
          clk = clocks_held ? 1'b0 : !clk;
      end
      begin
        #(LOG_PHASE_NS);
        forever begin
          #(LOG_PERIOD_NS / 2.0);
          if (!scan_clocks)
            log_clk = clocks_held ? 1'b0 : !log_clk;
        end
      end
      begin
        wait (scan_clocks);
        forever begin
          clk = 1'b1;
          log_clk = 1'b1;
          #(SHIFT_PERIOD_NS / 2.0);
          clk = 1'b0;
          log_clk = 1'b0;
          #(SHIFT_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // Edge n of clk rises at period / 2 + n * period
  function automatic longint edge_of(realtime at);
    return longint'($rtoi((at - period_ns / 2.0) / period_ns + 0.5));
  endfunction

  function automatic realtime edge_time(longint edge_number);
    return period_ns / 2.0 + edge_number * period_ns;
  endfunction

  // Failures
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 30)
      $display("CORNER PROBE FAIL case=%s at %0.3f ns: %s", case_name, $realtime, text);
  endfunction

  tb_random random = new(11);
  longint edge_count = -1;
  event edge_done;

  // West driver. A beat is offered from the falling edge before its edge not_before.
  typedef struct {
    beat_t beat;
    longint not_before;
  } offer_t;

  offer_t west_queue[$];
  bit west_presenting = 0;
  longint take_edges[$];
  int pattern = 4095;
  int fail_count[64];

  // North driver, the same way. A dump snapshots the fail counts that its record must carry.
  typedef struct {
    logic [63:0] data;
    longint not_before;
    bit dump;
  } word_t;

  typedef struct {
    int pattern;
    logic [63:0][11:0] counters;
    longint processed;
  } dump_t;

  word_t north_queue[$];
  bit north_presenting = 0;
  longint north_edges[$];
  dump_t dumps[$];

  // East and south receivers
  typedef struct {
    logic [32:0][31:0] words;
    int count;
    int length;
    realtime done;
  } record_t;

  record_t building;
  bit building_open = 0;
  record_t received[$];
  logic [63:0] map_building[$];
  logic [15:0][63:0] maps[$];

  function automatic void take_beat(beat_t beat);
    logic [63:0] failed;
    failed = (beat.resp ^ beat.exp) & ~beat.xmask;
    if (beat.first)
      pattern = (pattern + 1) % 4096;
    for (int k = 0; k < 64; k++)
      if (failed[k] === 1'b1 && fail_count[k] < 4095)
        fail_count[k]++;
    take_edges.push_back(edge_count);
  endfunction

  function automatic void take_word(word_t word);
    dump_t snapshot;
    north_edges.push_back(edge_count);
    if (!word.dump)
      return;
    snapshot.pattern = pattern;
    snapshot.processed = edge_count + 1;
    for (int k = 0; k < 64; k++) begin
      snapshot.counters[k] = 12'(fail_count[k]);
      fail_count[k] = 0;
    end
    dumps.push_back(snapshot);
  endfunction

  always @(posedge clk)
    if (!scan_clocks) begin
      edge_count++;
      if (rst_n && west_presenting && cap_valid && cap_ready === 1'b1) begin
        take_beat(west_queue[0].beat);
        void'(west_queue.pop_front());
        west_presenting = 0;
      end
      if (rst_n && north_presenting && pm_valid && pm_ready === 1'b1) begin
        take_word(north_queue[0]);
        void'(north_queue.pop_front());
        north_presenting = 0;
      end
      if (omap_valid === 1'b1 && omap_ready) begin
        map_building.push_back(omap_data);
        if (omap_last === 1'b1) begin
          logic [15:0][63:0] map;
          map = '0;
          foreach (map_building[n])
            if (n < 16)
              map[n] = map_building[n];
          if (map_building.size() != WORDS)
            fail($sformatf("a map of %0d words, expected %0d", map_building.size(), WORDS));
          maps.push_back(map);
          map_building.delete();
        end
      end
      -> edge_done;
    end

  always @(negedge clk)
    if (!scan_clocks) begin
      if (!west_presenting && west_queue.size() > 0 && edge_count + 1 >= west_queue[0].not_before)
        west_presenting = 1;
      cap_valid = west_presenting;
      if (west_presenting) begin
        cap_resp = west_queue[0].beat.resp;
        cap_exp = west_queue[0].beat.exp;
        cap_xmask = west_queue[0].beat.xmask;
        cap_first = west_queue[0].beat.first;
        cap_last = west_queue[0].beat.last;
      end
      if (!north_presenting && north_queue.size() > 0 && edge_count + 1 >= north_queue[0].not_before)
        north_presenting = 1;
      pm_valid = north_presenting;
      if (north_presenting)
        pm_data = north_queue[0].data;
    end

  always @(posedge log_clk)
    if (!scan_clocks && log_rst_n && log_valid === 1'b1 && log_ready) begin
      if (log_data[31]) begin
        if (building_open)
          fail($sformatf("record torn, first word %08h after %0d words of a record", log_data, building.count));
        building.words = '0;
        building.words[0] = log_data;
        building.count = 1;
        building.length = record_length(log_data);
        building_open = 1;
      end else if (!building_open) begin
        fail($sformatf("log word %08h outside a record", log_data));
      end else begin
        building.words[building.count] = log_data;
        building.count++;
      end
      if (building_open && building.count == building.length) begin
        building.done = $realtime;
        received.push_back(building);
        building_open = 0;
      end
    end

  // A log reset cuts off the record on the port
  always @(negedge log_rst_n)
    building_open = 0;

  // Port watches for the reset cases
  bit ready_watch = 0;
  string ready_changes[$];
  realtime pm_ready_fall = -1.0;

  always @(cap_ready)
    if (ready_watch)
      ready_changes.push_back($sformatf("cap_ready went to %b at %0.3f ns", cap_ready, $realtime));

  always @(negedge pm_ready)
    pm_ready_fall = $realtime;

  // Stimulus
  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  task automatic offer(beat_t beat, longint not_before = 0);
    offer_t entry;
    entry.beat = beat;
    entry.not_before = not_before;
    west_queue.push_back(entry);
  endtask

  task automatic north(logic [63:0] data, longint not_before = 0, bit is_dump = 0);
    word_t word;
    word.data = data;
    word.not_before = not_before;
    word.dump = is_dump;
    north_queue.push_back(word);
  endtask

  task automatic write_seeds(int first_index, logic [63:0] seeds[$]);
    north(seed_header(first_index, seeds.size()));
    foreach (seeds[n])
      north(seeds[n]);
  endtask

  task automatic load_bank(logic [31:0] entries[$]);
    north(schedule_header(0, entries.size()));
    foreach (entries[n])
      north({32'd0, entries[n]});
    north(commit_header(entries.size()));
  endtask

  function automatic beat_t make_beat(bit fails, bit first, bit last);
    beat_t beat;
    beat = fails ? failing_beat(random, CHAINS) : quiet_beat(random, 0);
    beat.first = first;
    beat.last = last;
    return beat;
  endfunction

  task automatic wait_taken(int count, string what);
    int waited;
    waited = 0;
    while (take_edges.size() < count && waited < WAIT_LIMIT) begin
      @(edge_done);
      waited++;
    end
    if (take_edges.size() < count)
      fail($sformatf("%s: %0d of %0d beats taken after %0d edges", what, take_edges.size(), count, WAIT_LIMIT));
  endtask

  task automatic wait_north(string what);
    int waited;
    waited = 0;
    while (north_queue.size() > 0 && waited < WAIT_LIMIT) begin
      @(edge_done);
      waited++;
    end
    if (north_queue.size() > 0)
      fail($sformatf("%s: %0d north words not taken after %0d edges", what, north_queue.size(), WAIT_LIMIT));
  endtask

  // Both domains reset, with the drivers, receivers and probe records emptied
  task automatic reset_both();
    @(negedge clk);
    west_queue.delete();
    west_presenting = 0;
    cap_valid = 1'b0;
    north_queue.delete();
    north_presenting = 0;
    pm_valid = 1'b0;
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    take_edges.delete();
    north_edges.delete();
    pattern = 4095;
    foreach (fail_count[k])
      fail_count[k] = 0;
    dumps.delete();
    received.delete();
    building_open = 0;
    map_building.delete();
    maps.delete();
    log_writes.delete();
    fills.delete();
    wait_edges(4);
  endtask

  // One bank of one first entry, committed and ready
  task automatic open_pattern_bank();
    write_seeds(0, {random.next64()});
    load_bank({schedule_entry(1, 0, 0)});
    wait_north("bank load");
    wait_edges(20);
  endtask

  // Log reset alone between clk edges, beats flowing mid-pattern
  task automatic log_reset_edge_case();
    realtime asserted;
    int taken_before;
    int waited;

    for (int percent = 10; percent <= 90; percent += 10) begin
      reset_both();
      open_pattern_bank();
      offer(make_beat(0, 1, 0));
      for (int n = 0; n < 300; n++)
        offer(make_beat(0, 0, 0));
      wait_taken(12, "beats before the log reset");

      #(period_ns * percent / 100.0);
      if (cap_valid !== 1'b1 || cap_ready !== 1'b1) begin
        fail($sformatf("%0d%%: no beat on offer with cap_ready high before the log reset (cap_valid %b, cap_ready %b)",
                       percent, cap_valid, cap_ready));
        continue;
      end
      ready_changes.delete();
      ready_watch = 1;
      asserted = $realtime;
      log_rst_n = 1'b0;
      @(posedge clk);
      ready_watch = 0;
      if (ready_changes.size() > 0)
        fail($sformatf("log_rst_n fell at %0.3f ns, %0d%% into the cycle, with a beat on offer, and %s, before the next clk edge at %0.3f ns",
                       asserted, percent, ready_changes[0], $realtime));

      // Low by the fourth edge, still inside the reset
      repeat (3) @(posedge clk);
      #(period_ns / 4.0);
      if (cap_ready !== 1'b0)
        fail($sformatf("cap_ready is %b four clk edges after log_rst_n fell at %0.3f ns, with the log reset still asserted",
                       cap_ready, asserted));
      #(asserted + RESET_NS - $realtime);
      log_rst_n = 1'b1;

      taken_before = take_edges.size();
      waited = 0;
      while (take_edges.size() == taken_before && waited < 300) begin
        @(edge_done);
        waited++;
      end
      if (take_edges.size() == taken_before)
        fail($sformatf("%0d%%: no beat taken within 300 edges of the log reset's release", percent));
      $display("SUMMARY log_reset_edge %0d%%: log_rst_n fell at %0.3f ns, cap_ready changes before the edge %0d, beats again %0d edges after the release",
               percent, asserted, ready_changes.size(), waited);
    end
  endtask

  // Core reset alone between clk edges during seed or schedule writes
  task automatic core_reset_pins_case();
    string runs[3] = '{"seed", "schedule to bank 0", "schedule to bank 1"};
    realtime asserted;
    int target;
    logic [7:0] address;
    string writer;
    int writers;
    int matching;
    int waited;

    if (pin_probes != 6)
      fail($sformatf("%0d seed and schedule memory probes, expected 6", pin_probes));
    foreach (runs[run])
      for (int percent = 10; percent <= 90; percent += 10) begin
        reset_both();

        // The switch in the last run leaves bank 0 active, so bank 1 is written
        if (run == 2) begin
          open_pattern_bank();
          offer(make_beat(0, 1, 1));
          wait_taken(1, "switching beat");
          wait_edges(4);
        end
        target = north_edges.size() + 9;
        if (run == 0) begin
          north(seed_header(10'h2A0, 32));
          for (int n = 0; n < 32; n++)
            north(random.next64());
          address = 8'hA7;
        end else begin
          north(schedule_header(8'h10, 32));
          for (int n = 0; n < 32; n++)
            north({32'd0, schedule_entry(random.below(2), random.below(1024), random.below(65536))});
          address = 8'h17;
        end
        waited = 0;
        while (north_edges.size() < target && waited < WAIT_LIMIT) begin
          @(edge_done);
          waited++;
        end

        // The eighth data word was taken at this edge and is written at the next
        #(period_ns * percent / 100.0);
        writers = 0;
        matching = 0;
        writer = "";
        foreach (pin_state[path])
          if (pin_state[path][9:8] === 2'b11) begin
            writers++;
            writer = $sformatf("%s address %02h", path, pin_state[path][7:0]);
            if (pin_state[path][7:0] === address)
              matching++;
          end
        if (pm_valid !== 1'b1 || pm_ready !== 1'b1 || writers != 1 || matching != 1) begin
          fail($sformatf("%s, %0d%%: no write of address %02h under way before the core reset (pm_valid %b, pm_ready %b, writer %s)",
                         runs[run], percent, address, pm_valid, pm_ready, writer));
          continue;
        end
        pin_changes.delete();
        pin_watch = 1;
        asserted = $realtime;
        rst_n = 1'b0;
        @(posedge clk);
        pin_watch = 0;
        foreach (pin_changes[n])
          if (n < 4)
            fail($sformatf("%s: rst_n fell at %0.3f ns, %0d%% into the cycle, and a memory pin changed before the next clk edge: %s",
                           runs[run], asserted, percent, pin_changes[n]));
        if (pm_ready !== 1'b0 || pm_ready_fall != asserted)
          fail($sformatf("%s: rst_n fell at %0.3f ns and pm_ready is %b, last fell at %0.3f ns", runs[run], asserted,
                         pm_ready, pm_ready_fall));

        @(negedge clk);
        north_queue.delete();
        north_presenting = 0;
        pm_valid = 1'b0;
        #(asserted + RESET_NS - $realtime);
        rst_n = 1'b1;
        wait_edges(4);
        $display("SUMMARY core_reset_pins %s %0d%%: rst_n fell at %0.3f ns during the write of %s, %0d pin changes before the edge",
                 runs[run], percent, asserted, writer, pin_changes.size());
      end
  endtask

  // Counter record words. The sequence number is the dump's place after the core reset, because
  // every earlier dump is written whole exactly once.
  function automatic logic [31:0] counter_word(dump_t snapshot, int place, int n);
    if (n == 0)
      return {1'b1, REC_COUNTER, 12'(snapshot.pattern), 15'd0, counter_tags != 0 ? 2'(place) : 2'd0};
    return {3'd0, counter_tags != 0 ? 5'(n - 1) : 5'd0, snapshot.counters[2 * n - 1], snapshot.counters[2 * n - 2]};
  endfunction

  function automatic void check_counter_record(record_t record, int place, string where);
    logic [31:0] expected;
    if (record.words[0][30:29] != REC_COUNTER || record.count != 33) begin
      fail($sformatf("%s: %0d words from %08h, expected the counter record of dump %0d", where, record.count,
                     record.words[0], place));
      return;
    end
    expected = counter_word(dumps[place], place, 0);
    if (record.words[0][31:2] === expected[31:2] && record.words[0][1:0] !== expected[1:0]) begin
      fail($sformatf("%s: dump %0d's counter record carries sequence number %0d, expected %0d", where, place,
                     record.words[0][1:0], expected[1:0]));
      return;
    end
    for (int n = 0; n < 33; n++) begin
      expected = counter_word(dumps[place], place, n);
      if (record.words[n] !== expected) begin
        fail($sformatf("%s: word %0d of the counter record is %08h, expected %08h for dump %0d", where, n,
                       record.words[n], expected, place));
        return;
      end
    end
  endfunction

  task automatic queue_pattern(int length);
    for (int shift = 0; shift < length; shift++)
      offer(make_beat(random.chance(50), shift == 0, shift == length - 1));
  endtask

  // Waits for the counter record of dump `place`, known by its pattern and its arrival after the processing edge
  task automatic wait_counter_record(int place, int limit);
    bit found;
    for (int waited = 0; waited < limit; waited++) begin
      found = 0;
      foreach (received[n])
        if (received[n].words[0][30:29] == REC_COUNTER && received[n].words[0][28:17] == 12'(dumps[place].pattern)
            && received[n].done > edge_time(dumps[place].processed))
          found = 1;
      if (found)
        return;
      @(edge_done);
    end
    fail($sformatf("the counter record of dump %0d had not arrived %0d edges after its processing edge", place, limit));
  endtask

  // A dump, with no beat offered near its processing edge, since a beat taken there would count in it
  task automatic send_dump(string what);
    north(dump_header(), 0, 1);
    wait_north(what);
    wait_edges(10);
  endtask

  // Failing beats, dump 0 received, more beats and dump 1, then a log reset alone `offset` edges
  // after dump 1's processing edge, and dumps 2 and 3 after it
  task automatic dump_episode(int offset, inout int interrupted, inout int discarded, inout int delivered);
    logic [63:0] seeds[$];
    logic [31:0] entries[$];
    longint processed;
    realtime asserted;
    realtime released;
    int whole;
    int words;
    longint first_write;
    longint last_write;
    int earlier;
    int expected_places[$];
    int next;
    record_t after[$];
    string outcome;

    reset_both();
    for (int n = 0; n < 6; n++) begin
      seeds.push_back(random.next64());
      entries.push_back(schedule_entry(1, n, 0));
    end
    write_seeds(0, seeds);
    load_bank(entries);
    wait_north("bank load");
    wait_edges(20);

    queue_pattern(12);
    wait_taken(12, "pattern 0");
    wait_edges(10);
    send_dump("dump 0");
    if (dumps.size() != 1) begin
      fail("dump 0 was not taken");
      return;
    end
    wait_counter_record(0, 400);

    queue_pattern(12);
    wait_taken(24, "pattern 1");
    wait_edges(10);
    north(dump_header(), 0, 1);
    wait_north("dump 1");
    if (dumps.size() != 2) begin
      fail("dump 1 was not taken");
      return;
    end
    processed = dumps[1].processed;
    while (edge_count < processed + offset)
      @(edge_done);
    #(period_ns / 2.0);
    asserted = $realtime;
    log_rst_n = 1'b0;
    #(LOG_RESET_NS);
    log_rst_n = 1'b1;
    released = $realtime;

    queue_pattern(12);
    wait_taken(36, "pattern 2");
    wait_edges(10);
    send_dump("dump 2");
    queue_pattern(12);
    wait_taken(48, "pattern 3");
    wait_edges(10);
    send_dump("dump 3");
    if (dumps.size() != 4) begin
      fail("dumps 2 and 3 were not taken");
      return;
    end
    wait_counter_record(3, 600);
    wait_edges(20);

    // Whether dump 1's record reached the log memory whole before the core side saw the reset
    whole = 0;
    words = 0;
    first_write = -1;
    last_write = -1;
    foreach (log_writes[n])
      if (edge_of(log_writes[n].at) >= processed && log_writes[n].at <= released && whole == 0) begin
        if (log_writes[n].data[31]) begin
          words = log_writes[n].data[30:29] == REC_COUNTER ? 1 : 0;
          if (words == 1)
            first_write = edge_of(log_writes[n].at);
        end else if (words > 0) begin
          words++;
        end
        last_write = edge_of(log_writes[n].at);
        if (words == 33)
          whole = 1;
      end

    // Records before and after the reset
    earlier = 0;
    foreach (received[n])
      if (received[n].words[0][30:29] == REC_COUNTER) begin
        if (received[n].done < asserted) begin
          if (earlier < 2)
            check_counter_record(received[n], earlier, $sformatf("offset %0d, before the log reset", offset));
          earlier++;
        end else begin
          after.push_back(received[n]);
        end
      end
    if (earlier == 0 || earlier > 2)
      fail($sformatf("offset %0d: %0d counter records before the log reset, expected dump 0 and perhaps dump 1", offset,
                     earlier));

    if (earlier >= 2) begin
      outcome = "received whole before the reset";
      delivered++;
      expected_places = {2, 3};
    end else if (whole) begin
      outcome = "written whole and discarded";
      discarded++;
      expected_places = {2, 3};
    end else begin
      outcome = "interrupted";
      interrupted++;
      expected_places = {1, 2, 3};
    end

    // No counter record that no dump asked for, and each with its dump's counts and number. Each dump has
    // a pattern of its own, which pairs records with dumps.
    next = 0;
    foreach (after[n])
      if (next < expected_places.size() && after[n].words[0][28:17] == 12'(dumps[expected_places[next]].pattern)) begin
        check_counter_record(after[n], expected_places[next], $sformatf("offset %0d, dump 1 %s", offset, outcome));
        next++;
      end else begin
        fail($sformatf("offset %0d: dump 1 %s, and after the log reset came a counter record that no dump asked for: %08h %08h %08h %08h ...",
                       offset, outcome, after[n].words[0], after[n].words[1], after[n].words[2], after[n].words[3]));
      end
    if (next < expected_places.size())
      fail($sformatf("offset %0d: dump 1 %s, and the counter record of dump %0d never came after the log reset", offset,
                     outcome, expected_places[next]));
    $display("SUMMARY dump_reset offset %0d: dump 1 processed at edge %0d, written from edge %0d to %0d, log_rst_n at edge %0d.5, %s, %0d counter records after",
             offset, processed, first_write, last_write, edge_of(asserted - period_ns / 2.0), outcome, after.size());
  endtask

  task automatic dump_reset_case();
    int interrupted;
    int discarded;
    int delivered;
    interrupted = 0;
    discarded = 0;
    delivered = 0;
    if (log_probes != 1)
      fail($sformatf("%0d log memory probes, expected 1", log_probes));
    for (int offset = DUMP_OFFSET_FIRST; offset <= DUMP_OFFSET_LAST; offset++)
      dump_episode(offset, interrupted, discarded, delivered);

    // The sweep must straddle the end of the record's write
    if (interrupted == 0 || discarded == 0)
      fail($sformatf("the log resets interrupted dump 1 %0d times and discarded it whole %0d times, so the sweep missed the end of its record",
                     interrupted, discarded));
    $display("SUMMARY dump_reset: dump 1 interrupted %0d times, written whole and discarded %0d times, received whole %0d times",
             interrupted, discarded, delivered);
  endtask

  // A counter record part way out on the east port, with log_ready held low after its first two
  // words and failing records of a new pattern written behind it. Before it, `records` failure
  // records of one pattern are sent whole, so the counter record starts at log word 2 * records.
  task automatic counter_record_on_port(int records, string what);
    int waited;
    reset_both();
    open_pattern_bank();
    log_ready = 1'b1;
    for (int n = 0; n < records; n++)
      offer(make_beat(1, n == 0, n == records - 1));
    wait_taken(records, what);
    waited = 0;
    while (received.size() < records && waited < 20 * WAIT_LIMIT) begin
      @(edge_done);
      waited++;
    end
    if (received.size() != records)
      fail($sformatf("%s: %0d of %0d failure records received", what, received.size(), records));
    wait_edges(10);

    // The dump; log_ready falls after the second word of its record
    north(dump_header(), 0, 1);
    wait_north(what);
    waited = 0;
    while (!(building_open && building.count >= 2) && waited < 20 * WAIT_LIMIT) begin
      @(posedge log_clk);
      #(0.1);
      waited++;
    end
    log_ready = 1'b0;
    if (!building_open || building.count != 2 || building.words[0][30:29] != REC_COUNTER)
      fail($sformatf("%s: log_ready fell with %0d words of a record %08h out, expected two of the counter record",
                     what, building.count, building.words[0]));

    // Failing beats of a new pattern, whose records are written and handed to the log side
    for (int n = 0; n < 60; n++)
      offer(make_beat(1, n == 0, 0));
  endtask

  // After the core reset: the rest of the counter record, and nothing after it
  task automatic check_counter_record_ends(int records, string what);
    log_ready = 1'b1;
    wait_edges(600);
    if (building_open)
      fail($sformatf("%s: a record of %0d words from %08h still open on the east port", what, building.count,
                     building.words[0]));
    if (received.size() != records + 1)
      fail($sformatf("%s: %0d records received, expected %0d failure records and the counter record", what,
                     received.size(), records));
    else
      check_counter_record(received[records], 0, what);
    if (dumps.size() != 1)
      fail($sformatf("%s: %0d dumps taken, expected 1", what, dumps.size()));
  endtask

  // A core reset between clk edges while a record's pointer is being handed to the log side: the
  // request is up and the log side has seen it but not acknowledged it. The counter record runs
  // across the pointers' wrap from word 511 to 0.
  task automatic handover_reset_case();
    localparam int RECORDS = 248;
    string what;
    realtime asserted;
    int hit_edge;
    for (int percent = 10; percent <= 90; percent += 20) begin
      what = $sformatf("handover %0d%%", percent);
      counter_record_on_port(RECORDS, what);
      wait_taken(RECORDS + 1, what);
      wait_edges(7);
      hit_edge = -1;
      for (int n = 0; n < 200 && hit_edge < 0; n++) begin
        @(posedge clk);
        #(period_ns * percent / 100.0);
        if (dut.u_log_fifo.ptr_req === 1'b1 && dut.u_log_fifo.ptr_req_sync === 1'b1 && dut.u_log_fifo.ptr_ack === 1'b0
            && dut.u_log_fifo.log_state == 2'd2)
          hit_edge = n;
      end
      if (hit_edge < 0) begin
        fail($sformatf("%s: no pointer request seen and not yet acknowledged within 200 edges", what));
        continue;
      end
      asserted = $realtime;
      rst_n = 1'b0;
      @(negedge clk);
      west_queue.delete();
      west_presenting = 0;
      cap_valid = 1'b0;
      #(asserted + LOG_RESET_NS - $realtime);
      rst_n = 1'b1;
      check_counter_record_ends(RECORDS, what);
      $display("SUMMARY handover_reset %0d%%: rst_n fell at %0.3f ns, %0d edges after the first wait, with the request up and unacknowledged; %0d records received",
               percent, asserted, hit_edge + 8, received.size());
    end
  endtask

  // A core reset between clk edges while failing records are written to the log memory behind a
  // counter record that is part way out on the east port. The log memory's write enable, address
  // and data must keep their values until the next clk edge.
  task automatic write_port_reset_case();
    localparam int RECORDS = 12;
    string what;
    realtime asserted;
    int hit_edge;
    logic [7:0] write_address;
    if (log_probes != 1)
      fail($sformatf("%0d log memory probes, expected 1", log_probes));
    for (int percent = 10; percent <= 90; percent += 10) begin
      what = $sformatf("write port %0d%%", percent);
      counter_record_on_port(RECORDS, what);
      wait_taken(RECORDS + 1, what);
      hit_edge = -1;
      for (int n = 0; n < 200 && hit_edge < 0; n++) begin
        @(posedge clk);
        #(period_ns * percent / 100.0);
        if (log_pin_state[40] === 1'b1)
          hit_edge = n;
      end
      if (hit_edge < 0) begin
        fail($sformatf("%s: no log memory write under way within 200 edges", what));
        continue;
      end
      write_address = log_pin_state[39:32];
      log_pin_changes.delete();
      log_pin_watch = 1;
      asserted = $realtime;
      rst_n = 1'b0;
      @(posedge clk);
      log_pin_watch = 0;
      foreach (log_pin_changes[n])
        if (n < 4)
          fail($sformatf("%s: rst_n fell at %0.3f ns during a write of address %02h, and a log memory pin changed before the next clk edge: %s",
                         what, asserted, write_address, log_pin_changes[n]));
      @(negedge clk);
      west_queue.delete();
      west_presenting = 0;
      cap_valid = 1'b0;
      #(asserted + LOG_RESET_NS - $realtime);
      rst_n = 1'b1;
      check_counter_record_ends(RECORDS, what);
      $display("SUMMARY write_port_reset %0d%%: rst_n fell at %0.3f ns during a log memory write of address %02h, %0d pin changes before the edge; %0d records received",
               percent, asserted, write_address, log_pin_changes.size(), received.size());
    end
  endtask

  // Generator steps from a seed, the first old_steps with the old taps
  function automatic logic [15:0][63:0] expand(logic [63:0] seed, logic [63:0] old_taps, logic [63:0] new_taps,
                                               int old_steps);
    logic [63:0] state;
    logic [15:0][63:0] words;
    words = '0;
    state = seed;
    for (int w = 0; w < WORDS; w++) begin
      state = {state[62:0], 1'b0} ^ (state[63] ? (w < old_steps ? old_taps : new_taps) : 64'd0);
      words[w] = state;
    end
    return words;
  endfunction

  function automatic string mask_text(logic [15:0][63:0] words);
    string text;
    text = "";
    for (int w = 0; w < WORDS; w++)
      text = $sformatf("%s %016h", text, words[w]);
    return text;
  endfunction

  // A taps write processed j edges into a mask fill
  task automatic taps_fill_case();
    logic [63:0] new_taps;
    logic [63:0] seeds[$];
    logic [15:0][63:0] old_mask;
    logic [15:0][63:0] new_mask;
    logic [15:0][63:0] next_mask;
    logic [15:0][63:0] fill_words;
    logic [15:0][63:0] observed;
    bit mixed_visible;
    longint start;
    longint fill_start;
    int found;
    string result;
    beat_t restart;

    if (fill_probes != 1)
      fail($sformatf("%0d expander probes, expected 1", fill_probes));
    new_taps = 64'hB400_0000_0000_0035;

    for (int j = 0; j < FILL; j++) begin
      reset_both();

      // Seed 1 is chosen so that a switch of taps after any step gives neither expansion
      seeds = {random.next64(), 64'd0, random.next64()};
      do begin
        seeds[1] = random.next64();
        old_mask = expand(seeds[1], TAPS_RESET, TAPS_RESET, 0);
        new_mask = expand(seeds[1], new_taps, new_taps, 0);
        mixed_visible = 1;
        for (int steps = 1; steps < WORDS; steps++)
          if (expand(seeds[1], TAPS_RESET, new_taps, steps) inside {old_mask, new_mask})
            mixed_visible = 0;
      end while (!mixed_visible);
      next_mask = expand(seeds[2], new_taps, new_taps, 0);

      write_seeds(0, seeds);
      load_bank({schedule_entry(1, 0, 0), schedule_entry(1, 1, 0), schedule_entry(1, 2, 0)});
      north(config_header(0));
      wait_north("bank load");
      wait_edges(20);

      // The start at s applies entry 0, entry 1 fills from s + 1, and its restart at s + 20 shows that mask
      start = edge_count + 2;
      offer(make_beat(0, 1, 0), start);
      north(new_taps, start + j);
      restart = quiet_beat(random, 0);
      restart.resp = ~restart.exp;
      restart.first = 1;
      restart.last = 1;
      offer(restart, start + 20);
      wait_taken(2, "start and restart");
      wait_north("taps data word");
      for (int waited = 0; waited < 200 && maps.size() == 0; waited++)
        @(edge_done);
      wait_edges(20);
      if (take_edges.size() < 2 || north_edges.size() == 0)
        continue;

      if (take_edges[0] != start)
        fail($sformatf("j = %0d: the start was taken at edge %0d, not at %0d", j, take_edges[0], start));
      fill_start = -1;
      found = -1;
      foreach (fills[n])
        if (found < 0 && edge_of(fills[n].at - period_ns / 2.0) > start) begin
          found = n;
          fill_start = edge_of(fills[n].at - period_ns / 2.0);
        end
      if (found < 0) begin
        fail($sformatf("j = %0d: no mask fill after the start at edge %0d", j, start));
        continue;
      end
      if (fill_start != start + 1)
        fail($sformatf("j = %0d: entry 1's fill started at edge %0d, not at s + 1 = %0d", j, fill_start, start + 1));

      // The fill bus and the restarted pattern's map, each against both expansions
      fill_words = '0;
      for (int w = 0; w < WORDS; w++)
        fill_words[w] = fills[found].words[w];
      if (fill_words == old_mask)
        result = "the old taps' mask";
      else if (fill_words == new_mask)
        result = "the new taps' mask";
      else
        result = "a mask of neither";
      if (!(fill_words inside {old_mask, new_mask}))
        fail($sformatf("j = %0d: taps data word taken at edge %0d, fill from edge %0d gave%s, old taps give%s, new taps give%s",
                       j, north_edges[north_edges.size() - 1], fill_start, mask_text(fill_words), mask_text(old_mask),
                       mask_text(new_mask)));
      if (maps.size() != 1) begin
        fail($sformatf("j = %0d: %0d maps, expected the restarted pattern's", j, maps.size()));
      end else begin
        observed = '0;
        for (int w = 0; w < WORDS; w++)
          observed[w] = ~maps[0][w];
        if (!(observed inside {old_mask, new_mask}))
          fail($sformatf("j = %0d: the restarted pattern's map shows the mask%s, old taps give%s, new taps give%s", j,
                         mask_text(observed), mask_text(old_mask), mask_text(new_mask)));
      end

      // The fill after the restart must have the new taps, or the write was lost
      found = -1;
      foreach (fills[n])
        if (found < 0 && edge_of(fills[n].at - period_ns / 2.0) > take_edges[1])
          found = n;
      fill_words = '0;
      if (found >= 0)
        for (int w = 0; w < WORDS; w++)
          fill_words[w] = fills[found].words[w];
      if (found < 0 || fill_words != next_mask)
        fail($sformatf("j = %0d: the fill after the restart does not use the new taps", j));
      $display("SUMMARY taps_fill j = %0d: start at edge %0d, taps data word taken at edge %0d, fill from edge %0d gave %s",
               j, start, north_edges[north_edges.size() - 1], fill_start, result);
    end
  endtask

  // Failing beats offered at every edge from an idle block
  task automatic admission_case();
    longint first;
    int expected;
    string seen;

    reset_both();
    open_pattern_bank();
    offer(make_beat(1, 1, 0));
    for (int n = 1; n < 3 * ADMISSION_TAKES; n++)
      offer(make_beat(1, 0, 0));
    wait_taken(ADMISSION_TAKES, "failing beats");
    if (take_edges.size() < ADMISSION_TAKES)
      return;

    first = take_edges[0];
    seen = "";
    for (int n = 0; n < ADMISSION_TAKES; n++)
      seen = $sformatf("%s %0d", seen, take_edges[n] - first);
    for (int n = 0; n < ADMISSION_TAKES; n++) begin
      expected = n < 3 ? n : 2 * (n - 1);
      if (take_edges[n] - first != expected) begin
        fail($sformatf("take %0d came %0d edges after the first, expected %0d; takes at%s", n, take_edges[n] - first,
                       expected, seen));
        break;
      end
    end
    $display("SUMMARY admission: takes at%s edges after the first", seen);
  endtask

  // In scan test every reset net comes straight from the ports, through the synchronizers' bypass muxes.
  // With test_mode set and the clocks stopped, each net must follow its ports at once, in every order of
  // the two resets.
  task automatic test_mode_resets_case();
    logic [1:0] order[8] = '{2'b11, 2'b01, 2'b00, 2'b10, 2'b11, 2'b10, 2'b00, 2'b01};
    logic expected_core;
    logic expected_log;
    logic expected_both;
    string nets;
    wait_edges(10);
    clocks_held = 1;
    #(2 * LOG_PERIOD_NS);
    test_mode = 1'b1;
    foreach (order[n]) begin
      rst_n = order[n][1];
      log_rst_n = order[n][0];
      #(1.0);
      expected_core = order[n][1];
      expected_log = order[n][0];
      expected_both = order[n][1] & order[n][0];
      nets = $sformatf("core_rst_n %b memory_rst_n %b log_side_rst_n %b log_edge_rst_n %b link_rst_n %b write_rst_n %b",
                       dut.core_rst_n, dut.memory_rst_n, dut.log_side_rst_n, dut.log_edge_rst_n, dut.link_rst_n,
                       dut.write_rst_n);
      if (dut.core_rst_n !== expected_core || dut.memory_rst_n !== expected_core || dut.log_side_rst_n !== expected_log
          || dut.log_edge_rst_n !== expected_log || dut.link_rst_n !== expected_both || dut.write_rst_n !== expected_both)
        fail($sformatf("test_mode 1, rst_n %b, log_rst_n %b, clocks stopped: %s", rst_n, log_rst_n, nets));
      $display("SUMMARY test_mode_resets: rst_n %b, log_rst_n %b: %s", rst_n, log_rst_n, nets);
    end
  endtask

  // Scan shift from an idle block. An assertion that fails here is reported by the simulator.
  task automatic scan_shift_case();
    wait_edges(10);
    clocks_held = 1;
    #(2 * LOG_PERIOD_NS);
    if (clk !== 1'b0 || log_clk !== 1'b0)
      fail("the clocks did not stop low");
    scan_en = 1'b1;
    test_mode = 1'b1;
    omap_ready = 1'b0;
    log_ready = 1'b0;
    #(SHIFT_PERIOD_NS);
    scan_clocks = 1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 16'(random.next64());
    end
    $display("SUMMARY scan_shift: %0d shift cycles at %0.1f ns", SHIFT_CYCLES, SHIFT_PERIOD_NS);
  endtask

  initial begin
    // Both resets before the first clock edge, so that no assertion sees unknown state
    #(1.0);
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    wait_edges(4);

    case (case_name)
      "log_reset_edge": log_reset_edge_case();
      "core_reset_pins": core_reset_pins_case();
      "dump_reset": dump_reset_case();
      "handover_reset": handover_reset_case();
      "write_port_reset": write_port_reset_case();
      "taps_fill": taps_fill_case();
      "admission": admission_case();
      "scan_shift": scan_shift_case();
      "test_mode_resets": test_mode_resets_case();
      default: fail($sformatf("no case '%s'", case_name));
    endcase

    if (failures == 0) begin
      $display("CORNER PROBE PASS case=%s", case_name);
      $finish(0);
    end
    $display("CORNER PROBE FAIL case=%s: %0d failures", case_name, failures);
    $fatal(1, "corner probe failed");
  end

  // Watchdog
  initial begin
    #(5.0e6);
    fail("still running after 5 ms");
    $fatal(1, "corner probe still running after 5 ms");
  end

endmodule
