// Self-test of the reference model against hand-worked cases
module xru_model_test #(
  parameter int CHAINS = 384
);
  import xru_model_pkg::*;

  localparam int WORDS = CHAINS / 64;

  xru_model m;
  int errors;

  localparam logic [63:0] NO_FAIL = 64'd0;
  localparam logic [63:0] ALL_X = '1;
  localparam logic [31:0] EMPTY_CHAINS = 32'h3FFF_FFFF;
  localparam logic [31:0] CHAIN_130 = 32'h082F_FFFF;
  localparam logic [63:0] SEED_ONES = 64'h8000_0000_0000_0001;

  // Command words
  function automatic logic [63:0] seed_header(int count, int first);
    return {4'h1, 2'd0, 10'(count - 1), 38'd0, 10'(first)};
  endfunction

  function automatic logic [63:0] schedule_header(int count, int address);
    return {4'h2, 4'd0, 8'(count - 1), 40'd0, 8'(address)};
  endfunction

  function automatic logic [63:0] commit_header(int count);
    return {4'h3, 51'd0, 9'(count)};
  endfunction

  function automatic logic [63:0] config_header(int address);
    return {4'h4, 52'd0, 8'(address)};
  endfunction

  function automatic logic [63:0] dump_header();
    return {4'h5, 60'd0};
  endfunction

  function automatic logic [63:0] entry(bit first, int seed, int shift);
    return {32'd0, first, 5'd0, 10'(seed), 16'(shift)};
  endfunction

  function automatic logic [63:0] bits(int a, int b = -1, int c = -1);
    logic [63:0] value;
    value = '0;
    value[a] = 1'b1;
    if (b >= 0)
      value[b] = 1'b1;
    if (c >= 0)
      value[c] = 1'b1;
    return value;
  endfunction

  // Stimulus shorthands
  function automatic void word_at(logic [63:0] data, longint edge_taken);
    m.north_word(data, edge_taken);
  endfunction

  function automatic void fail_at(logic [63:0] fail, logic [63:0] xmask, bit first, bit last, longint edge_taken);
    m.beat(fail, 64'd0, xmask, first, last, edge_taken);
  endfunction

  // Checks
  function automatic void check(bit condition, string what);
    if (!condition) begin
      errors++;
      $error("model self-test: %s", what);
    end
  endfunction

  function automatic void check_log(string name, logic [31:0] expected[$]);
    int size;
    size = m.log_expect.size();
    if (size != expected.size()) begin
      errors++;
      $error("%s: %0d log words, expected %0d", name, size, expected.size());
    end
    for (int n = 0; n < size && n < expected.size(); n++)
      if (m.log_expect[n] !== expected[n]) begin
        errors++;
        $error("%s: log word %0d is %h, expected %h", name, n, m.log_expect[n], expected[n]);
      end
    m.log_expect.delete();
  endfunction

  function automatic void check_maps(string name, logic [63:0] expected[$]);
    int size;
    int words;
    words = m.words_per_map;
    size = m.map_expect.size();
    if (size != expected.size()) begin
      errors++;
      $error("%s: %0d map words, expected %0d", name, size, expected.size());
    end
    for (int n = 0; n < size && n < expected.size(); n++)
      if (m.map_expect[n] !== {n % words == words - 1, expected[n]}) begin
        errors++;
        $error("%s: map word %0d is %h, expected %h", name, n, m.map_expect[n],
               {n % words == words - 1, expected[n]});
      end
    m.map_expect.delete();
  endfunction

  function automatic void append_counter_record(ref logic [31:0] words[$], input logic [11:0] pattern,
                                                input logic [11:0] counts[64]);
    words.push_back({1'b1, 2'b01, pattern, 17'd0});
    for (int n = 0; n < 32; n++)
      words.push_back({8'd0, counts[2 * n + 1], counts[2 * n]});
  endfunction

  // Generator and family code
  task automatic test_generator_and_code();
    int a;
    int b;
    int d;
    int reached[64];
    logic [63:0] triples[$];
    logic [63:0] triple;

    check(m.mask_word(64'h8000_0000_0000_0001, 64'h1B, 0) == 64'h19, "generator word 0");
    check(m.mask_word(64'h8000_0000_0000_0001, 64'h1B, 1) == 64'h32, "generator word 1");
    check(m.mask_word(64'h8000_0000_0000_0001, 64'h1B, 2) == 64'h64, "generator word 2");
    check(m.mask_word(64'h0, 64'h1B, 9) == 64'h0, "generator from a zero seed");
    check(m.mask_word(64'hC000_0000_0000_0000, 64'h1B, 1) == 64'h2D, "generator with two carries");

    m.chain_outputs(130, a, b, d);
    check(a == 2 && b == 5 && d == 9, "chain 130 reaches 2, 5 and 9");

    for (int chains = 384; chains <= 640; chains += 128) begin
      reached = '{default: 0};
      triples.delete();
      for (int c = 0; c < chains; c++) begin
        m.chain_outputs(c, a, b, d);
        check(a != b && b != d && a != d, $sformatf("chain %0d outputs distinct", c));
        reached[a]++;
        reached[b]++;
        reached[d]++;
        triple = bits(a, b, d);
        foreach (triples[n])
          check(triples[n] != triple, $sformatf("chain %0d shares its outputs at %0d chains", c, chains));
        triples.push_back(triple);
      end
      for (int k = 0; k < 64; k++)
        check(reached[k] == 3 * chains / 64, $sformatf("output %0d reached %0d times at %0d chains", k, reached[k], chains));
    end
  endtask

  // Masks from the schedule, candidates, records, map and a counter dump
  task automatic test_records();
    logic [31:0] log_words[$];
    logic [63:0] map_words[$];
    logic [11:0] counts[64];

    m = new(CHAINS);

    // Seed 0 expands to all zeros, seed 1 to 0x19, 0x32, 0x64, ... with the reset taps
    word_at(seed_header(2, 0), 0);
    word_at(64'h0, 1);
    word_at(64'h8000_0000_0000_0001, 2);
    word_at(schedule_header(3, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(0, 1, 2), 5);
    word_at(entry(1, 0, 0), 6);
    word_at(commit_header(3), 7);

    // Pattern 0
    fail_at(NO_FAIL, ALL_X, 1, 0, 10);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 11);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 12);
    m.beat(bits(0, 1), 64'd0, ~bits(0), 0, 0, 13);
    fail_at(NO_FAIL, ALL_X, 0, 1, 14);
    check(m.pattern == 12'd0 && m.shift == 16'd4, "pattern 0 framing");

    // Pattern 1 observes only the chains that reach output 0
    fail_at(NO_FAIL, ~bits(0), 1, 0, 16);
    fail_at(NO_FAIL, ALL_X, 0, 1, 17);

    // Dump taken at 18, processed at 19; the beat taken at 19 is counted
    word_at(dump_header(), 18);
    fail_at(bits(10), 64'd0, 0, 0, 19);
    fail_at(bits(11), 64'd0, 0, 0, 20);

    log_words = '{32'h8000_0011, 32'h082F_FFFF,
                  32'h8000_0020, EMPTY_CHAINS,
                  32'h8000_003F, 32'h43D0_FC40,
                  32'h8002_0020, EMPTY_CHAINS};
    counts = '{default: 12'd0};
    counts[0] = 12'd1;
    counts[2] = 12'd2;
    counts[5] = 12'd2;
    counts[9] = 12'd2;
    counts[10] = 12'd1;
    append_counter_record(log_words, 12'd1, counts);
    check(log_words[9] == 32'h0000_0001 && log_words[10] == 32'h0000_0002 && log_words[11] == 32'h0000_2000 &&
          log_words[13] == 32'h0000_2000 && log_words[14] == 32'h0000_0001, "hand-packed counter words");
    log_words.push_back(32'h8002_0030);
    log_words.push_back(EMPTY_CHAINS);
    check_log("records", log_words);

    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back(bits(0, 63 - w, 61 - 2 * w));
    check(map_words[WORDS] == 64'hA000_0000_0000_0001, "hand-packed map word 0");
    case (CHAINS)
      384: check(map_words[2 * WORDS - 1] == 64'h0408_0000_0000_0001, "hand-packed map word 5");
      512: check(map_words[2 * WORDS - 1] == 64'h0100_8000_0000_0001, "hand-packed map word 7");
      640: check(map_words[2 * WORDS - 1] == 64'h0040_0800_0000_0001, "hand-packed map word 9");
      default: check(0, "no hand-packed map word for this chain count");
    endcase
    check_maps("records", map_words);

    // The dump cleared the counters, so only output 11 counts now
    word_at(dump_header(), 21);
    m.advance(23);
    log_words.delete();
    counts = '{default: 12'd0};
    counts[11] = 12'd1;
    append_counter_record(log_words, 12'd1, counts);
    check_log("second dump", log_words);
    check(m.records_seen == 7 && m.events_seen == 0, "record and event counts");
  endtask

  // Commit timing, held commands, underrun and mismatch after a core reset
  task automatic test_schedule();
    logic [31:0] log_words[$];
    logic [63:0] map_words[$];

    // The memories keep the seeds and bank 0 of the last test
    m.core_reset();
    check(m.taps == 64'h1B && m.pattern == 12'hFFF && m.active_bank == 1 && m.idle_bank == 0, "core reset state");

    // The commit is processed at 101, so the cap_first beat taken at 101 underruns
    word_at(commit_header(1), 100);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 101);
    fail_at(bits(3), 64'd0, 0, 0, 102);
    fail_at(bits(4), 64'd0, 0, 1, 103);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 104);
    log_words = '{32'h8000_0000, EMPTY_CHAINS,
                  32'hC000_0010,
                  32'h8000_0010, EMPTY_CHAINS,
                  32'h8000_0020, EMPTY_CHAINS,
                  32'h8002_0001, 32'h082F_FFFF};
    check_log("underrun", log_words);

    // Bank 1 is idle now; a schedule write and a bad opcode meet the waiting commit
    word_at(schedule_header(2, 0), 105);
    word_at(entry(1, 1, 0), 106);
    word_at(entry(0, 0, 2), 107);
    word_at(commit_header(2), 108);
    word_at(schedule_header(1, 5), 109);
    word_at(entry(1, 0, 0), 110);
    word_at(64'h0, 111);
    fail_at(NO_FAIL, 64'd0, 1, 0, 112);
    check(m.active_bank == 1 && m.idle_bank == 0, "switch at the beat taken at 112");
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 113);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 114);
    fail_at(NO_FAIL, 64'd0, 0, 0, 115);
    check(m.schedule[0][5] == 32'h0, "held schedule data not processed before 115");
    fail_at(bits(10), 64'd0, 0, 0, 116);
    check(m.schedule[0][5] == 32'h8000_0000 && m.schedule[1][5] == 32'h0, "held schedule data written to bank 0 at 115");
    fail_at(bits(10), 64'd0, 0, 0, 117);
    log_words = '{32'h8004_0010, EMPTY_CHAINS,
                  32'h8004_0021, 32'h082F_FFFF,
                  32'h8004_0040, EMPTY_CHAINS,
                  32'hC004_0001,
                  32'h8004_0050, EMPTY_CHAINS};
    check_log("held commands", log_words);

    // Pattern 3 ends before its shift 4 entry, so pattern 4 finds it and mismatches
    word_at(schedule_header(3, 0), 118);
    word_at(entry(1, 0, 0), 119);
    word_at(entry(0, 1, 4), 120);
    word_at(entry(1, 0, 0), 121);
    word_at(commit_header(3), 122);
    fail_at(NO_FAIL, 64'd0, 1, 0, 124);
    fail_at(NO_FAIL, 64'd0, 0, 1, 125);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 126);
    fail_at(bits(10), 64'd0, 0, 1, 127);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 128);
    fail_at(NO_FAIL, 64'd0, 0, 1, 129);
    log_words = '{32'h8008_0000, EMPTY_CHAINS,
                  32'hC008_0011,
                  32'h8008_0010, EMPTY_CHAINS,
                  32'h800A_0001, 32'h082F_FFFF};
    check_log("mismatch", log_words);

    // Pattern 0 under the all-ones mask, then patterns 3, 4 and 5
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('0);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('0);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    check_maps("schedule", map_words);
    check(m.events_seen == 3, "three events");
  endtask

  // Malformed commands and the words they consume
  task automatic test_malformed();
    logic [31:0] log_words[$];
    logic [11:0] counts[64];
    longint edge_now;

    m.core_reset();
    edge_now = 200;
    word_at(64'h0, edge_now++);
    word_at(seed_header(30, 1000), edge_now++);
    repeat (30)
      word_at(64'h1FFF_FFFF_FFFF_FFFF, edge_now++);
    word_at(config_header(0), edge_now++);
    word_at(64'h1234, edge_now++);
    word_at(config_header(1), edge_now++);
    word_at(64'h3000_0000_0000_0001, edge_now++);
    word_at(schedule_header(10, 250), edge_now++);
    repeat (10)
      word_at(64'h3FFF_FFFF_FFFF_FFFF, edge_now++);
    word_at(commit_header(0), edge_now++);
    word_at(commit_header(257), edge_now++);
    word_at(64'hF000_0000_0000_0000, edge_now++);
    word_at(seed_header(1, 1023), edge_now++);
    word_at(64'h5555, edge_now++);
    word_at(schedule_header(1, 255), edge_now++);
    word_at(entry(0, 7, 9), edge_now++);
    word_at(dump_header(), edge_now++);
    m.advance(edge_now + 1);

    check(m.taps == 64'h1234, "configuration write");
    check(m.seeds[1000] == 64'h0 && m.seeds[1023] == 64'h5555, "seed writes");
    check(m.schedule[0][250] == 32'h0 && m.schedule[0][255] == 32'h0007_0009, "schedule writes");
    check(!m.commit_waiting, "bad commits ignored");
    log_words = '{32'hDFFE_0001, 32'hDFFE_0002, 32'hDFFE_0005, 32'hDFFE_0003,
                  32'hDFFE_0004, 32'hDFFE_0004, 32'hDFFE_0001};
    counts = '{default: 12'd0};
    append_counter_record(log_words, 12'hFFF, counts);
    check_log("malformed", log_words);
  endtask

  // Saturation, wrap-around and resets
  task automatic test_limits();
    logic [31:0] log_words[$];
    logic [11:0] counts[64];
    logic [31:0] header;

    // Output 7 fails 5,000 times and output 6 4,094 times. Beats before the
    // first cap_first carry pattern 4095, and shift 8,193 shows as 1 in the
    // 13-bit field.
    m.core_reset();
    for (int n = 1; n <= 5000; n++)
      fail_at(n <= 4094 ? bits(6, 7) : bits(7), 64'd0, 0, 0, 1000 + longint'(n));
    check(m.fail_count[7] == 12'hFFF && m.fail_count[6] == 12'd4094, "saturating counters");
    check(m.log_expect.size() == 10000, "one record per failing beat");
    check(m.log_expect[0] == 32'h9FFE_0010, "first beat after a reset has shift 1");
    m.log_expect.delete();
    for (int n = 5001; n <= 8192; n++)
      fail_at(NO_FAIL, 64'd0, 0, 0, 1000 + longint'(n));
    fail_at(bits(8), 64'd0, 0, 0, 9193);
    check(m.log_expect[0] == 32'h9FFE_0010, "13-bit shift field");
    m.log_expect.delete();
    word_at(dump_header(), 9200);
    m.advance(9202);
    counts = '{default: 12'd0};
    counts[6] = 12'd4094;
    counts[7] = 12'hFFF;
    counts[8] = 12'd1;
    append_counter_record(log_words, 12'hFFF, counts);
    check(log_words[4] == 32'h00FF_FFFE, "hand-packed saturated counters");
    check_log("saturation", log_words);

    // Pattern numbers wrap from 4095 to 0; every start underruns without a commit
    m.core_reset();
    for (int n = 0; n < 4097; n++)
      fail_at(NO_FAIL, 64'd0, 1, 1, 20000 + 2 * longint'(n));
    m.advance(30000);
    check(m.log_expect.size() == 4097, "one underrun event per pattern");
    check(m.log_expect[0] == 32'hC000_0010 && m.log_expect[4095] == 32'hDFFE_0010 &&
          m.log_expect[4096] == 32'hC000_0010, "pattern wrap");
    m.log_expect.delete();
    check(m.map_expect.size() == 4097 * WORDS, "one map per pattern");
    m.map_expect.delete();

    // A core reset keeps the rest of a record already begun on the east port
    fail_at(bits(2), 64'd0, 0, 0, 30001);
    fail_at(bits(3), 64'd0, 0, 0, 30002);
    header = m.log_expect.pop_front();
    m.core_reset();
    check(header[31] && m.log_expect.size() == 1 && m.log_expect[0] == EMPTY_CHAINS, "core reset keeps the chain word");
    m.log_reset();
    check(m.log_expect.size() == 0, "log reset drops every word");
  endtask

  // Seed 0 gives an all-zero mask and seed 1 masks chain 130
  task automatic load_seeds();
    word_at(seed_header(2, 0), 0);
    word_at(64'h0, 1);
    word_at(SEED_ONES, 2);
  endtask

  // A restart while a commit waits and the old bank still holds an entry of
  // the running pattern switches banks like any other pattern start
  task automatic test_restart_switch();
    logic [31:0] log_words[$];
    logic [63:0] map_words[$];

    m = new(CHAINS);
    load_seeds();
    word_at(schedule_header(3, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(0, 1, 4), 5);
    word_at(entry(1, 0, 0), 6);
    word_at(commit_header(3), 7);

    // Pattern 0 stops at shift 3, before its shift 4 entry
    fail_at(NO_FAIL, 64'd0, 1, 0, 10);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 11);
    fail_at(NO_FAIL, 64'd0, 0, 0, 12);
    fail_at(NO_FAIL, 64'd0, 0, 0, 13);

    // Bank 1 gets its own pattern with a shift 1 entry, committed at 16
    word_at(schedule_header(3, 0), 11);
    word_at(entry(1, 1, 0), 12);
    word_at(entry(0, 0, 1), 13);
    word_at(entry(1, 0, 0), 14);
    word_at(commit_header(3), 15);

    // The restart at 17 switches, applies entry 0 with seed 1 and drops the
    // shift 4 entry of bank 0 without an event
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 17);
    check(m.active_bank == 1 && m.next_entry == 1 && !m.commit_waiting, "restart switches to entry 0");
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 18);
    fail_at(NO_FAIL, 64'd0, 0, 1, 19);

    // Pattern 2 starts normally from entry 2
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 21);
    m.advance(25);

    log_words = '{32'h8000_0011, CHAIN_130,
                  32'h8002_0000, EMPTY_CHAINS,
                  32'h8002_0011, CHAIN_130,
                  32'h8004_0001, CHAIN_130};
    check_log("restart switch", log_words);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    check_maps("restart switch", map_words);
    check(m.events_seen == 0, "no event for the switching restart");
  endtask

  // A pattern that ends while a commit waits drops its last entry, and the
  // beats up to the switch keep the seed 1 mask
  task automatic test_commit_drop();
    logic [31:0] log_words[$];
    logic [63:0] map_words[$];

    m = new(CHAINS);
    load_seeds();
    word_at(schedule_header(4, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(0, 1, 2), 5);
    word_at(entry(0, 0, 5), 6);
    word_at(entry(1, 0, 0), 7);
    word_at(commit_header(4), 8);

    fail_at(NO_FAIL, 64'd0, 1, 0, 10);
    fail_at(NO_FAIL, 64'd0, 0, 0, 11);
    word_at(schedule_header(2, 0), 11);
    word_at(entry(1, 0, 0), 12);
    word_at(entry(1, 1, 0), 13);
    fail_at(NO_FAIL, 64'd0, 0, 0, 12);
    word_at(commit_header(2), 14);

    // Pattern 0 closes at shift 3 with the commit of 15 waiting
    fail_at(NO_FAIL, 64'd0, 0, 1, 16);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 17);
    fail_at(NO_FAIL, 64'd0, 0, 0, 18);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 19);
    check(m.active_bank == 0 && m.next_entry == 2, "shift 5 entry not applied");

    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 21);
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 22);
    m.advance(25);

    log_words = '{32'h8000_0040, EMPTY_CHAINS,
                  32'h8000_0060, EMPTY_CHAINS,
                  32'h8002_0001, CHAIN_130,
                  32'h8004_0000, EMPTY_CHAINS};
    check_log("commit drop", log_words);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back('1);
    for (int w = 0; w < WORDS; w++)
      map_words.push_back(~(64'h19 << w));
    check_maps("commit drop", map_words);
    check(m.events_seen == 0, "no event for dropped entries");
  endtask

  // Map words of a pattern seen under one seed, every output known
  function automatic void push_map(ref logic [63:0] words[$], input int seed);
    for (int w = 0; w < WORDS; w++)
      words.push_back(seed == 0 ? '1 : (seed == 1 ? ~(64'h19 << w) : '0));
  endfunction

  // Restarts judged like any other pattern start, whatever the time since the
  // last mask change or commit
  task automatic test_restarts();
    logic [31:0] log_words[$];
    logic [63:0] map_words[$];

    // Entries of the running pattern left: mismatch, skipped up to entry 2
    m = new(CHAINS);
    map_words.delete();
    load_seeds();
    word_at(schedule_header(4, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(0, 1, 4), 5);
    word_at(entry(1, 0, 0), 6);
    word_at(entry(1, 1, 0), 7);
    word_at(commit_header(4), 8);
    fail_at(NO_FAIL, 64'd0, 1, 0, 10);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 11);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 12);
    check(m.next_entry == 2, "mismatching restart skips to entry 2");
    fail_at(bits(2, 5, 9), 64'd0, 0, 1, 15);
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 17);
    m.advance(20);
    log_words = '{32'h8000_0011, CHAIN_130,
                  32'h8002_0000, EMPTY_CHAINS,
                  32'hC002_0011,
                  32'h8002_0010, EMPTY_CHAINS,
                  32'h8004_0001, CHAIN_130};
    check_log("restart with entries left", log_words);
    push_map(map_words, 2);
    push_map(map_words, 0);
    check_maps("restart with entries left", map_words);

    // Restart right after the running pattern's last mask change: a normal start
    m = new(CHAINS);
    map_words.delete();
    load_seeds();
    word_at(schedule_header(3, 0), 3);
    word_at(entry(1, 1, 0), 4);
    word_at(entry(0, 0, 2), 5);
    word_at(entry(1, 0, 0), 6);
    word_at(commit_header(3), 7);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 10);
    fail_at(NO_FAIL, 64'd0, 0, 0, 11);
    fail_at(bits(2, 5, 9), 64'd0, 0, 0, 12);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 13);
    fail_at(bits(2, 5, 9), 64'd0, 0, 1, 14);
    m.advance(20);
    log_words = '{32'h8000_0000, EMPTY_CHAINS,
                  32'h8000_0021, CHAIN_130,
                  32'h8002_0001, CHAIN_130,
                  32'h8002_0011, CHAIN_130};
    check_log("restart after a mask change", log_words);
    push_map(map_words, 0);
    check_maps("restart after a mask change", map_words);
    check(m.events_seen == 0, "no event for a restart after a mask change");

    // No entry left and no commit waiting: underrun
    m = new(CHAINS);
    map_words.delete();
    load_seeds();
    word_at(schedule_header(1, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(commit_header(1), 5);
    fail_at(NO_FAIL, 64'd0, 1, 0, 10);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 11);
    check(!m.commit_waiting && m.next_entry >= m.active_count, "restart underruns");
    fail_at(bits(2, 5, 9), 64'd0, 0, 1, 14);
    m.advance(20);
    log_words = '{32'h8002_0000, EMPTY_CHAINS,
                  32'hC002_0010,
                  32'h8002_0010, EMPTY_CHAINS};
    check_log("restart underrun", log_words);
    push_map(map_words, 2);
    check_maps("restart underrun", map_words);

    // A commit waits and the new bank's entry 0 has first clear: mismatch in the new bank
    m = new(CHAINS);
    map_words.delete();
    load_seeds();
    word_at(schedule_header(2, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(0, 1, 5), 5);
    word_at(commit_header(2), 6);
    fail_at(NO_FAIL, 64'd0, 1, 0, 10);
    word_at(schedule_header(2, 0), 10);
    word_at(entry(0, 0, 1), 11);
    word_at(entry(1, 0, 0), 12);
    word_at(commit_header(2), 13);
    fail_at(NO_FAIL, 64'd0, 0, 0, 15);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 16);
    check(m.active_bank == 1 && m.next_entry == 1, "restart switches and skips to entry 1");
    fail_at(bits(2, 5, 9), 64'd0, 0, 1, 19);
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 20);
    m.advance(25);
    log_words = '{32'h8002_0000, EMPTY_CHAINS,
                  32'hC002_0011,
                  32'h8002_0010, EMPTY_CHAINS,
                  32'h8004_0001, CHAIN_130};
    check_log("switching restart mismatch", log_words);
    push_map(map_words, 2);
    push_map(map_words, 0);
    check_maps("switching restart mismatch", map_words);

    // A commit processed at the restart's own take edge comes after it. The
    // restart is also a pattern of one shift, so it gives a map.
    m = new(CHAINS);
    map_words.delete();
    load_seeds();
    word_at(schedule_header(2, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(1, 1, 0), 5);
    word_at(commit_header(2), 6);
    fail_at(NO_FAIL, 64'd0, 1, 0, 10);
    word_at(schedule_header(1, 0), 10);
    word_at(entry(1, 0, 0), 11);
    word_at(commit_header(1), 14);
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 15);
    check(m.active_bank == 0 && m.next_entry == 2, "restart at the commit's processing edge keeps bank 0");
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 17);
    check(m.active_bank == 1 && m.next_entry == 1, "next start switches");
    m.advance(20);
    log_words = '{32'h8002_0000, EMPTY_CHAINS,
                  32'h8004_0001, CHAIN_130};
    check_log("restart at a commit", log_words);
    push_map(map_words, 1);
    push_map(map_words, 0);
    check_maps("restart at a commit", map_words);

    // A restart of a pattern whose own start was a mismatch finds the next
    // pattern's entry and starts normally
    m = new(CHAINS);
    map_words.delete();
    load_seeds();
    word_at(schedule_header(5, 0), 3);
    word_at(entry(1, 0, 0), 4);
    word_at(entry(0, 1, 9), 5);
    word_at(entry(0, 1, 10), 6);
    word_at(entry(1, 1, 0), 7);
    word_at(entry(1, 0, 0), 8);
    word_at(commit_header(5), 9);
    fail_at(NO_FAIL, 64'd0, 1, 0, 11);
    fail_at(NO_FAIL, 64'd0, 0, 1, 12);
    fail_at(NO_FAIL, 64'd0, 1, 0, 14);
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 18);
    fail_at(bits(2, 5, 9), 64'd0, 1, 1, 20);
    m.advance(25);
    log_words = '{32'hC002_0011,
                  32'h8004_0000, EMPTY_CHAINS,
                  32'h8006_0001, CHAIN_130};
    check_log("restart of a mismatched pattern", log_words);
    push_map(map_words, 0);
    push_map(map_words, 1);
    push_map(map_words, 0);
    check_maps("restart of a mismatched pattern", map_words);
    check(m.events_seen == 1, "one event for the mismatched start");
  endtask

  // A mismatch event comes ahead of a malformed command and a dump processed
  // at or after the take of its start, and behind a command processed before it
  task automatic test_event_order();
    logic [31:0] log_words[$];
    logic [11:0] counts[64];

    m = new(CHAINS);
    load_seeds();
    word_at(schedule_header(2, 0), 3);
    word_at(entry(0, 1, 9), 4);
    word_at(entry(1, 1, 0), 5);
    word_at(commit_header(2), 6);
    word_at(64'hF000_0000_0000_0000, 9);
    word_at(64'h0, 19);
    word_at(dump_header(), 20);
    fail_at(bits(2, 5, 9), 64'd0, 1, 0, 20);
    m.advance(40);
    fail_at(NO_FAIL, 64'd0, 0, 1, 40);
    m.advance(50);

    counts = '{default: 12'd0};
    counts[2] = 12'd1;
    counts[5] = 12'd1;
    counts[9] = 12'd1;
    log_words = '{32'hDFFE_0001,
                  32'h8000_0000, EMPTY_CHAINS,
                  32'hC000_0011,
                  32'hC000_0001};
    append_counter_record(log_words, 12'h000, counts);
    check_log("event order", log_words);
  endtask

  // Map width at 384 chains
  task automatic test_small();
    logic [63:0] map_words[$];
    m = new(384);
    word_at(seed_header(1, 0), 0);
    word_at(64'h0, 1);
    word_at(schedule_header(1, 0), 2);
    word_at(entry(1, 0, 0), 3);
    word_at(commit_header(1), 4);
    m.beat(64'd0, 64'd0, ~bits(1), 1, 1, 6);
    for (int w = 0; w < 6; w++)
      map_words.push_back(bits(1, (64 - w) % 64, (62 - 2 * w) % 64));
    check_maps("384 chains", map_words);
    check(m.log_expect.size() == 0, "no records at 384 chains");
  endtask

  initial begin
    errors = 0;
    $display("model self-test at %0d chains", CHAINS);
    m = new(CHAINS);
    test_generator_and_code();
    test_records();
    test_schedule();
    test_malformed();
    test_limits();
    test_restart_switch();
    test_commit_drop();
    test_restarts();
    test_event_order();
    test_small();
    if (errors == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
