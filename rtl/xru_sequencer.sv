// Mask sequencer. It walks the active schedule bank through three slots: the fetched entry, the
// staged entry with its seed, and the entry whose mask is in the shadow. Each beat is judged at
// the edge where it is taken, from the west port's framing bits, so that the swap and block flags
// are registers while the beat sits in S0. start_block, set a cycle ahead, refuses a pattern start
// that could not be judged at the coming edge. A waiting commit splices the new bank in behind the
// old bank's last entry of the running pattern.
module xru_sequencer
  import xru_pkg::*;
#(
  parameter int CHAINS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // West port, the beat that may be taken at the coming edge
  input  logic        cap_valid,
  input  logic        cap_ready,
  input  logic        cap_first,
  input  logic        cap_last,

  // Pattern number of the S0 beat
  input  logic [11:0] s0_pattern,

  // Memory writes and commits from the command unit
  input  logic        seed_write_valid,
  output logic        seed_write_ready,
  input  logic [9:0]  seed_write_index,
  input  logic [63:0] seed_write_data,
  input  logic        schedule_write_valid,
  input  logic [7:0]  schedule_write_address,
  input  logic [31:0] schedule_write_data,
  input  logic        commit_valid,
  input  logic [8:0]  commit_count,
  output logic        commit_waiting,

  // Expander
  output logic        expand_enable,
  output logic        fill_start,
  output logic [63:0] fill_seed,

  // Slices and admission
  output logic        mask_swap,
  output logic        mask_block,
  output logic        mask_hold,
  output logic        start_block,

  // Event records
  output logic        seq_event_valid,
  output logic [7:0]  seq_event_code,
  output logic [11:0] seq_event_pattern,
  input  logic        seq_event_ack
);

  localparam int FILL_CYCLES = (CHAINS / 64 + 1) / 2;

  // Beat framing
  logic        take;
  logic [15:0] shift;
  logic [15:0] shift_next1;
  logic [15:0] shift_next2;
  logic [15:0] take_shift;
  logic [15:0] after_shift;
  logic        after_last;

  // Banks and commit
  logic       active_bank;
  logic       bank_live;
  logic       pending;
  logic [8:0] pending_count;

  // Fetch pointer and schedule reads
  logic       fetch_bank;
  logic [8:0] fetch_pointer;
  logic [8:0] fetch_count;
  logic       read_issue;
  logic       read_busy;
  logic       read_bank;
  logic [26:0] schedule_read [2];

  // Slot 2: fetched entry
  logic        slot2_valid;
  logic        slot2_bank;
  logic        slot2_first;
  logic [9:0]  slot2_seed;
  logic [15:0] slot2_shift;

  // Slot 1: staged entry and seed
  logic        slot1_valid;
  logic        slot1_bank;
  logic        slot1_first;
  logic [15:0] slot1_shift;
  logic [1:0]  slot1_seed_bank;
  logic        slot1_seed_ready;
  logic        seed_busy;
  logic [1:0]  seed_busy_bank;
  logic [63:0] seed_read [4];

  // Slot 0: entry in the shadow
  logic        slot0_valid;
  logic        slot0_bank;
  logic        slot0_first;
  logic [15:0] slot0_shift;
  logic [2:0]  fill_left;

  // Pattern state
  logic block;
  logic underrun;
  logic swap_flag;
  logic block_flag;
  logic switch_flag;
  logic event_flag;
  logic event_underrun;

  // Clocks of the registers gated on their own change
  logic flag_clk;
  logic slot_clk;

  // Framing of the beat at the port
  assign take = cap_valid & cap_ready;
  assign shift_next1 = shift + 16'd1;
  assign shift_next2 = shift + 16'd2;
  assign take_shift = cap_first ? 16'd0 : shift_next1;
  assign after_shift = take ? (cap_first ? 16'd1 : shift_next2) : shift_next1;

  // Slot bank roles. While a commit waits, the other bank holds the new entries. A start that
  // switches banks is taken only with a new entry in slot 0, and the slots are in fetch order, so
  // no entry of the other bank is left in them after the switch.
  logic slot0_new;
  logic slot0_old;
  logic slot1_old;
  logic slot2_old;

  assign slot0_new = slot0_valid & (slot0_bank != active_bank);
  assign slot0_old = slot0_valid & (slot0_bank == active_bank);
  assign slot1_old = slot1_valid & (slot1_bank == active_bank);
  assign slot2_old = slot2_valid & (slot2_bank == active_bank);

  // These checks hold in functional operation only. They are off in scan test, and until this unit's
  // reset, which comes two edges after rst_n, has cleared the state that power-up left.
  assert property (@(posedge clk) disable iff (test_mode || rst_n !== 1'b1) pending || !(slot0_new || (slot1_valid && !slot1_old) || (slot2_valid && !slot2_old)));

  // Old entries past the running pattern go once a commit waits: from the first entry that
  // starts a pattern, or all of them once the running pattern has ended. A start refused at the
  // last edge is still at the port, because valid and the beat stay until taken, so the running
  // pattern has ended then too and the new bank's first mask can be filled before its take.
  logic drop0;
  logic drop1;
  logic drop2;
  logic cut;
  logic start_refused;

  assign cut = pending & (after_last | start_refused);
  assign drop0 = pending & slot0_old & (cut | slot0_first);
  assign drop1 = pending & slot1_old & (cut | slot1_first | (drop0 & slot0_old));
  assign drop2 = pending & slot2_old & (cut | slot2_first | (drop1 & slot1_old) | (drop0 & slot0_old));

  // Entries of the active bank still to come
  logic old_reads_left;
  logic stream_end;

  assign old_reads_left = (fetch_bank == active_bank) & ((fetch_pointer != fetch_count) | read_busy);
  assign stream_end = !slot0_old & !slot1_old & !slot2_old & !old_reads_left;

  // Entries skipped in a blocked pattern
  logic skip0;
  logic keep0;

  assign skip0 = block & slot0_old & !drop0 & !slot0_first;
  assign keep0 = slot0_valid & !drop0 & !skip0;

  // Outcome of a pattern start judged now. A start at the port with a commit waiting takes the
  // new bank's entry. Entries still being skipped are not known yet.
  logic ready_now;
  logic start_found;
  logic start_apply;
  logic start_mismatch;
  logic start_underrun;
  logic start_known;

  assign ready_now = fill_left <= 3'd1;
  assign start_found = pending ? slot0_new : (slot0_old & keep0);
  assign start_apply = start_found & slot0_first & ready_now;
  assign start_mismatch = start_found & !slot0_first;
  assign start_underrun = !pending & stream_end;
  assign start_known = start_apply | start_mismatch | start_underrun;

  // Judgement of the beat at the port
  logic take_switch;
  logic judge_start;
  logic first_apply;
  logic first_error;
  logic shift_apply;
  logic judge_apply;

  assign take_switch = cap_first & pending;
  assign judge_start = take & cap_first;
  assign first_apply = judge_start & start_apply;
  assign first_error = judge_start & (start_mismatch | start_underrun);
  assign shift_apply = take & !cap_first & !block & slot0_old & !drop0 & !slot0_first
                       & (slot0_shift <= shift_next1) & ready_now;
  assign judge_apply = first_apply | shift_apply;

  // Slot movement
  logic consume0;
  logic promote;
  logic move2;
  logic arrive;
  logic fetch_turn;

  // The promotion waits for the edge after a take so that no fill starts from the port's
  // framing bits, which arrive late in the cycle.
  assign consume0 = judge_apply | skip0 | drop0;
  assign promote = (!slot0_valid | skip0 | drop0) & slot1_valid & slot1_seed_ready & !drop1;
  assign move2 = (!slot1_valid | drop1) & slot2_valid & !drop2;
  assign read_issue = (!slot2_valid | move2 | drop2) & !read_busy & (fetch_pointer != fetch_count);
  assign arrive = read_busy & (read_bank == fetch_bank) & !fetch_turn;

  assign fill_start = promote;
  assign fill_seed = seed_read[slot1_seed_bank];

  // Fetch moves to the new bank once the old bank has nothing more for the running pattern
  assign fetch_turn = (pending & (fetch_bank == active_bank)
                       & ((drop0 & slot0_old) | (drop1 & slot1_old) | (drop2 & slot2_old) | cut
                          | ((fetch_pointer == fetch_count) & !read_busy)));

  // For the same reason the fetch has turned to the new bank before any switch
  assert property (@(posedge clk) disable iff (test_mode || rst_n !== 1'b1) pending || (fetch_bank == active_bank));

  // Admission for the beat after the one at the port
  logic after_first;
  logic after_switch;
  logic after_bank;
  logic first_safe;
  logic block_next;
  logic hold_first;
  logic slot0_due;
  logic slot1_due;
  logic after_block;
  logic entries_left;
  logic hold_shift;

  assign after_first = take ? cap_last : after_last;
  assign after_switch = (pending & !(take & cap_first)) | commit_valid;
  assign after_bank = (take & take_switch) ? !active_bank : active_bank;

  assign first_safe = after_switch
                      ? (pending & slot0_new & (!slot0_first | (fill_left <= 3'd2)))
                      : ((slot0_old & keep0 & (!slot0_first | (fill_left <= 3'd2))) | stream_end);
  // A start at the next edge is judged there only if slot 0 then holds a ready first entry or a
  // mismatch, or the bank has run out. Admission holds every beat after a pattern end on this, and
  // start_block refuses any other start.
  assign block_next = judge_apply | !first_safe;
  assign hold_first = after_first & block_next;

  assign after_block = judge_start ? 1'b0 : block;

  // The next entry for that beat is slot 0 if it stays, else slot 1, whose fill has not started
  logic slot0_next;
  logic slot1_next;

  assign slot0_next = keep0 & (slot0_bank == after_bank) & !judge_apply;
  assign slot1_next = slot1_valid & !drop1 & (slot1_bank == after_bank);
  assign slot0_due = !slot0_first & (slot0_shift <= after_shift);
  assign slot1_due = !slot1_first & (slot1_shift <= after_shift);
  assign entries_left = (slot2_valid & (slot2_bank == after_bank)) | (fetch_bank == after_bank & ((fetch_pointer != fetch_count) | read_busy));
  assign hold_shift = !after_block
                      & (slot0_next
                         ? (slot0_due & (fill_left > 3'd2))
                         : (slot1_next ? slot1_due : entries_left));

  assign mask_hold = (!bank_live & !pending) | underrun | seq_event_valid | event_flag | first_error
                     | hold_first | hold_shift;

  // Every start is judged at its take: cap_ready refuses one whose outcome is not known yet, so
  // its record meets the log deadline counted from the take like any other beat's.
  assert property (@(posedge clk) disable iff (test_mode || rst_n !== 1'b1) !(take && cap_first && !start_known));

  // Slice controls and the commit handshake
  assign mask_swap = swap_flag;
  assign mask_block = block_flag;
  assign commit_waiting = pending | switch_flag;

  // Beat flags
  logic next_swap_flag;
  logic next_block_flag;
  logic next_switch_flag;
  logic next_event_flag;
  logic next_event_underrun;
  logic next_block;
  logic next_underrun;
  logic next_start_block;
  logic next_start_refused;

  assign next_swap_flag = judge_apply;
  assign next_block_flag = first_error;
  assign next_switch_flag = take & take_switch;
  assign next_event_flag = first_error;
  assign next_event_underrun = first_error & start_underrun;
  assign next_block = judge_start ? !start_apply : block;
  assign next_underrun = (underrun | (first_error & start_underrun)) & !commit_valid;
  assign next_start_block = block_next;
  assign next_start_refused = cap_valid & cap_first & !cap_ready;

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_flag <= 1'b0;
      block_flag <= 1'b0;
      switch_flag <= 1'b0;
      event_flag <= 1'b0;
      event_underrun <= 1'b0;
      block <= 1'b0;
      underrun <= 1'b0;
      start_block <= 1'b1;
      start_refused <= 1'b0;
    end else begin
      swap_flag <= next_swap_flag;
      block_flag <= next_block_flag;
      switch_flag <= next_switch_flag;
      event_flag <= next_event_flag;
      event_underrun <= next_event_underrun;
      block <= next_block;
      underrun <= next_underrun;
      start_block <= next_start_block;
      start_refused <= next_start_refused;
    end
  end

  // Shift count and pattern end, on the take
  logic beat_clk;

  xru_clock_gate u_beat_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      after_last <= 1'b1;
    end else begin
      shift <= take_shift;
      after_last <= cap_last;
    end
  end

  // Bank roles and the waiting commit
  logic bank_clk;
  logic switch_now;

  assign switch_now = take & take_switch;

  xru_clock_gate u_bank_gate (
    .clk(clk),
    .enable(commit_valid | switch_now),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b1;
      bank_live <= 1'b0;
      pending <= 1'b0;
      pending_count <= '0;
    end else if (commit_valid) begin
      pending <= 1'b1;
      pending_count <= commit_count;
    end else begin
      active_bank <= !active_bank;
      bank_live <= 1'b1;
      pending <= 1'b0;
    end
  end

  // Fetch pointer
  logic fetch_clk;

  xru_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(read_issue | fetch_turn),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank <= 1'b1;
      fetch_pointer <= '0;
      fetch_count <= '0;
    end else if (fetch_turn) begin
      fetch_bank <= !active_bank;
      fetch_pointer <= '0;
      fetch_count <= pending_count;
    end else begin
      fetch_pointer <= fetch_pointer + 9'd1;
    end
  end

  // Schedule memories: the sequencer reads one bank, the north port writes the idle one
  for (genvar b = 0; b < 2; b++) begin : g_schedule
    logic        read_here;
    logic        write_here;
    logic [31:0] read_data;
    logic [26:0] read_held;
    logic        read_clk;

    assign read_here = read_issue & !fetch_turn & (fetch_bank == 1'(b));
    assign write_here = schedule_write_valid & (active_bank != 1'(b)) & !read_here;

    xru_sram_1p_256x32 u_memory (
      .clk(clk),
      .enable(read_here | write_here),
      .write(write_here),
      .address(read_here ? fetch_pointer[7:0] : schedule_write_address),
      .write_data(schedule_write_data),
      .read_data(read_data)
    );

    xru_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_busy & (read_bank == 1'(b))),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_held <= {read_data[31], read_data[25:0]};
    end

    assign schedule_read[b] = read_held;
  end

  // Read in flight
  logic next_read_busy;
  logic next_read_bank;

  assign next_read_busy = read_issue & !fetch_turn;
  assign next_read_bank = fetch_bank;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_busy <= next_read_busy;
      read_bank <= next_read_bank;
    end
  end

  // Slot 2
  always_comb begin
    slot2_first = schedule_read[slot2_bank][26];
    slot2_seed = schedule_read[slot2_bank][25:16];
    slot2_shift = schedule_read[slot2_bank][15:0];
  end

  logic next_slot2_valid;
  logic next_slot2_bank;

  assign next_slot2_valid = arrive | (slot2_valid & !move2 & !drop2);
  assign next_slot2_bank = arrive ? read_bank : slot2_bank;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot2_valid <= 1'b0;
      slot2_bank <= 1'b0;
    end else begin
      slot2_valid <= next_slot2_valid;
      slot2_bank <= next_slot2_bank;
    end
  end

  // Seed memories, read for the entry moving into slot 1
  logic seed_read_now;

  assign seed_read_now = move2;
  assign seed_write_ready = !(seed_read_now & (slot2_seed[9:8] == seed_write_index[9:8]));

  for (genvar b = 0; b < 4; b++) begin : g_seed
    logic        read_here;
    logic        write_here;
    logic [63:0] read_data;
    logic [63:0] read_held;
    logic        read_clk;

    assign read_here = seed_read_now & (slot2_seed[9:8] == 2'(b));
    assign write_here = seed_write_valid & (seed_write_index[9:8] == 2'(b)) & !read_here;

    xru_sram_1p_256x64 u_memory (
      .clk(clk),
      .enable(read_here | write_here),
      .write(write_here),
      .address(read_here ? slot2_seed[7:0] : seed_write_index[7:0]),
      .write_data(seed_write_data),
      .read_data(read_data)
    );

    xru_clock_gate u_read_gate (
      .clk(clk),
      .enable(seed_busy & (seed_busy_bank == 2'(b))),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_held <= read_data;
    end

    assign seed_read[b] = read_held;
  end

  // Slot 1
  logic slot1_clk;

  xru_clock_gate u_slot1_gate (
    .clk(clk),
    .enable(move2),
    .scan_en(scan_en),
    .gated_clk(slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot1_bank <= slot2_bank;
    slot1_first <= slot2_first;
    slot1_shift <= slot2_shift;
    slot1_seed_bank <= slot2_seed[9:8];
  end

  logic       next_slot1_valid;
  logic       next_slot1_seed_ready;
  logic       next_seed_busy;
  logic [1:0] next_seed_busy_bank;

  assign next_slot1_valid = move2 | (slot1_valid & !promote & !drop1);
  assign next_slot1_seed_ready = !move2 & (slot1_seed_ready | seed_busy);
  assign next_seed_busy = move2;
  // The bank is read only while seed_busy is set, so it loads only with the move. Loading it on every
  // edge would take an unknown schedule word into the gate's enable before the first read.
  assign next_seed_busy_bank = move2 ? slot2_seed[9:8] : seed_busy_bank;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_valid <= 1'b0;
      slot1_seed_ready <= 1'b0;
      seed_busy <= 1'b0;
      seed_busy_bank <= '0;
    end else begin
      slot1_valid <= next_slot1_valid;
      slot1_seed_ready <= next_slot1_seed_ready;
      seed_busy <= next_seed_busy;
      seed_busy_bank <= next_seed_busy_bank;
    end
  end

  // Slot 0 and the fill count
  logic slot0_clk;
  logic fill_clk;

  xru_clock_gate u_slot0_gate (
    .clk(clk),
    .enable(promote),
    .scan_en(scan_en),
    .gated_clk(slot0_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_bank <= slot1_bank;
    slot0_first <= slot1_first;
    slot0_shift <= slot1_shift;
  end

  xru_clock_gate u_fill_gate (
    .clk(clk),
    .enable(promote | (fill_left != 3'd0)),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_left <= '0;
    end else if (promote) begin
      fill_left <= 3'(FILL_CYCLES);
    end else begin
      fill_left <= fill_left - 3'd1;
    end
  end

  logic next_slot0_valid;
  logic next_expand_enable;

  assign next_slot0_valid = promote | (slot0_valid & !consume0);
  assign next_expand_enable = move2 | (slot1_valid & !promote & !drop1);

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
    end else begin
      slot0_valid <= next_slot0_valid;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_enable <= 1'b0;
    end else begin
      expand_enable <= next_expand_enable;
    end
  end

  // Event record
  logic event_clk;

  xru_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_flag),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    seq_event_code <= event_underrun ? EV_UNDERRUN : EV_MISMATCH;
    seq_event_pattern <= s0_pattern;
  end

  logic next_seq_event_valid;

  assign next_seq_event_valid = event_flag | (seq_event_valid & !seq_event_ack);

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_event_valid <= 1'b0;
    end else begin
      seq_event_valid <= next_seq_event_valid;
    end
  end

  // These registers have no load enable, so each gate opens only when a register of its group would
  // change, which leaves every value as it was and keeps both gates shut in idle. The beat flags and
  // slot 0's valid bit come late in the cycle from the port's framing and take a gate of their own.
  logic flag_change;
  logic slot_change;

  assign flag_change = (next_swap_flag ^ swap_flag)
                       | (next_block_flag ^ block_flag)
                       | (next_switch_flag ^ switch_flag)
                       | (next_event_flag ^ event_flag)
                       | (next_event_underrun ^ event_underrun)
                       | (next_block ^ block)
                       | (next_underrun ^ underrun)
                       | (next_start_block ^ start_block)
                       | (next_start_refused ^ start_refused)
                       | (next_slot0_valid ^ slot0_valid);

  assign slot_change = (next_read_busy ^ read_busy)
                       | (next_read_bank ^ read_bank)
                       | (next_slot2_valid ^ slot2_valid)
                       | (next_slot2_bank ^ slot2_bank)
                       | (next_slot1_valid ^ slot1_valid)
                       | (next_slot1_seed_ready ^ slot1_seed_ready)
                       | (next_seed_busy ^ seed_busy)
                       | (|(next_seed_busy_bank ^ seed_busy_bank))
                       | (next_expand_enable ^ expand_enable)
                       | (next_seq_event_valid ^ seq_event_valid);

  xru_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_change),
    .scan_en(scan_en),
    .gated_clk(flag_clk)
  );

  xru_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_change),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

endmodule
