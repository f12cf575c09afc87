// Observability store. At each pattern end the drain words are copied into a ring of map words
// spread over the two SRAMs (even word addresses in one, odd in the other), two words a cycle.
// The first pair goes straight from the drain words and the rest through a staging register, so
// the drain is free again one cycle after its map arrives. Maps leave on the south port through
// a prefetch queue deep enough to cover a copy and the read latency, and admission is held when a
// map end could overrun the drain or the ring.
module xru_obs_store #(
  parameter int CHAINS = 512
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Beat judged at the coming edge: one taken there, or a pattern start ending its wait in S0
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic              beat_last,

  // Drain words from the slices
  input  logic              drain_start,
  input  logic [CHAINS-1:0] drain_words,

  output logic              obs_hold,

  // South port
  output logic              omap_valid,
  input  logic              omap_ready,
  output logic [63:0]       omap_data,
  output logic              omap_last
);

  localparam int WORDS = CHAINS / 64;
  localparam int PAIRS = (WORDS + 1) / 2;
  localparam int STAGE_BITS = (2 * PAIRS - 2) * 64;
  localparam int RING_WORDS = 512;
  localparam int QUEUE_DEPTH = PAIRS + 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Map ends at the edge where the beat is judged, which is its take unless it is a waiting
  // start. A cap_last with no cap_first since the last end gives no map.
  logic       take_map;
  logic       in_pattern;
  logic [3:0] map_flag;

  assign take_map = beat_valid & beat_last & (beat_first | in_pattern);

  logic pattern_clk;

  xru_clock_gate u_pattern_gate (
    .clk(clk),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gated_clk(pattern_clk)
  );

  always_ff @(posedge pattern_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pattern <= 1'b0;
    end else begin
      in_pattern <= beat_first ? !beat_last : (in_pattern & !beat_last);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_flag <= '0;
    end else begin
      map_flag <= {map_flag[2:0], take_map};
    end
  end

  // Copy deadline. copy_free counts edges until a new copy could start after every map end
  // already judged. A map end's drain is loaded 3 edges after it is judged, and the copy before it
  // must have started by then.
  logic [3:0] copy_free;
  logic [3:0] copy_after;
  logic       hold_copy;
  logic       copy_clk;

  assign copy_after = take_map ? ((copy_free > 4'd4 ? copy_free : 4'd4) + 4'(PAIRS)) : copy_free;
  assign hold_copy = take_map ? (copy_free > 4'd4) : (copy_free > 4'(PAIRS + 4));

  xru_clock_gate u_copy_gate (
    .clk(clk),
    .enable(take_map | (copy_free != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_free <= '0;
    end else begin
      copy_free <= copy_after - 4'd1;
    end
  end

  // Ring space, reserved in words from the judging edge and freed at the read
  logic [9:0] reserved;
  logic [9:0] reserved_after;
  logic       hold_ring;
  logic       read_issue;
  logic       read_pair;
  logic       space_clk;

  assign reserved_after = reserved + (take_map ? 10'(WORDS) : 10'd0);
  assign hold_ring = 10'(RING_WORDS) - reserved_after < 10'(WORDS);

  xru_clock_gate u_space_gate (
    .clk(clk),
    .enable(take_map | read_issue),
    .scan_en(scan_en),
    .gated_clk(space_clk)
  );

  always_ff @(posedge space_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_after - (read_issue ? (read_pair ? 10'd2 : 10'd1) : 10'd0);
    end
  end

  assign obs_hold = hold_copy | hold_ring;

  // Unit gate, opened a cycle before a map reaches the drain
  logic unit_enable;
  logic unit_clk;
  logic drain_full;
  logic [2:0] stage_pairs;
  logic [9:0] stored;
  logic [COUNT_BITS-1:0] outstanding;
  logic read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= map_flag[2] | map_flag[3] | drain_full | (stage_pairs != 3'd0) | (stored != 10'd0)
                     | (outstanding != '0) | omap_valid;
    end
  end

  xru_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Copy engine
  logic                  copy_request;
  logic                  copy_start;
  logic                  copy_write;
  logic                  copy_last;
  logic                  lane1_valid;
  logic [63:0]           lane0;
  logic [63:0]           lane1;
  logic [STAGE_BITS-1:0] stage;
  logic [8:0]            write_pointer;

  assign copy_request = drain_start & map_flag[3];
  assign copy_start = (copy_request | drain_full) & (stage_pairs == 3'd0);
  assign copy_write = copy_start | (stage_pairs != 3'd0);
  assign copy_last = stage_pairs == 3'd1;
  assign lane1_valid = !(copy_last & (WORDS % 2 == 1));
  assign lane0 = copy_start ? drain_words[63:0] : stage[63:0];
  assign lane1 = copy_start ? drain_words[127:64] : stage[127:64];

  logic stage_clk;

  xru_clock_gate u_stage_gate (
    .clk(unit_clk),
    .enable(copy_write),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (copy_start) begin
      stage <= STAGE_BITS'(drain_words[CHAINS-1:128]);
    end else begin
      stage <= stage >> 128;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_full <= 1'b0;
      stage_pairs <= '0;
      write_pointer <= '0;
    end else begin
      drain_full <= (copy_request | drain_full) & !copy_start;
      if (copy_start) begin
        stage_pairs <= 3'(PAIRS - 1);
      end else if (stage_pairs != 3'd0) begin
        stage_pairs <= stage_pairs - 3'd1;
      end
      if (copy_write) begin
        write_pointer <= write_pointer + (lane1_valid ? 9'd2 : 9'd1);
      end
    end
  end

  // Read side, two words a cycle when both are stored and the queue has room
  logic [8:0]  read_pointer;
  logic [3:0]  read_word;
  logic [3:0]  second_word;
  logic        pop;

  assign read_pair = (stored > 10'd1) & (32'(outstanding) + 2 <= QUEUE_DEPTH);
  assign read_issue = (stored != 10'd0) & !copy_write & (outstanding < COUNT_BITS'(QUEUE_DEPTH));
  assign second_word = (read_word == 4'(WORDS - 1)) ? 4'd0 : read_word + 4'd1;

  // Observability memories
  logic [63:0] read_held [2];
  logic [1:0]  read_busy_bank;

  for (genvar b = 0; b < 2; b++) begin : g_ring
    logic        write_here;
    logic        read_here;
    logic [7:0]  write_row;
    logic [7:0]  read_row;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] held;
    logic        read_clk;

    assign write_here = copy_write & ((write_pointer[0] == 1'(b)) | lane1_valid);
    assign read_here = read_issue & ((read_pointer[0] == 1'(b)) | read_pair);
    assign write_row = (b == 0 && write_pointer[0]) ? write_pointer[8:1] + 8'd1 : write_pointer[8:1];
    assign read_row = (b == 0 && read_pointer[0]) ? read_pointer[8:1] + 8'd1 : read_pointer[8:1];
    assign write_data = (write_pointer[0] == 1'(b)) ? lane0 : lane1;

    xru_sram_1p_256x64 u_memory (
      .clk(clk),
      .enable(write_here | read_here),
      .write(write_here),
      .address(write_here ? write_row : read_row),
      .write_data(write_data),
      .read_data(read_data)
    );

    xru_clock_gate u_read_gate (
      .clk(unit_clk),
      .enable(read_busy_bank[b]),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      held <= read_data;
    end

    assign read_held[b] = held;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_busy_bank[b] <= 1'b0;
      end else begin
        read_busy_bank[b] <= read_here;
      end
    end
  end

  // Words in the read registers, in order
  logic       read_two;
  logic       read_older;
  logic [1:0] read_lasts;
  logic       loaded;
  logic       loaded_two;
  logic       loaded_older;
  logic [1:0] loaded_lasts;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      read_pointer <= '0;
      read_word <= '0;
      read_busy <= 1'b0;
      read_two <= 1'b0;
      read_older <= 1'b0;
      read_lasts <= '0;
      loaded <= 1'b0;
      loaded_two <= 1'b0;
      loaded_older <= 1'b0;
      loaded_lasts <= '0;
      outstanding <= '0;
    end else begin
      stored <= stored + (copy_write ? (lane1_valid ? 10'd2 : 10'd1) : 10'd0)
                - (read_issue ? (read_pair ? 10'd2 : 10'd1) : 10'd0);
      if (read_issue) begin
        read_pointer <= read_pointer + (read_pair ? 9'd2 : 9'd1);
        read_word <= read_pair ? ((second_word == 4'(WORDS - 1)) ? 4'd0 : second_word + 4'd1) : second_word;
      end
      read_busy <= read_issue;
      read_two <= read_pair;
      read_older <= read_pointer[0];
      read_lasts <= {second_word == 4'(WORDS - 1), read_word == 4'(WORDS - 1)};
      loaded <= read_busy;
      loaded_two <= read_two;
      loaded_older <= read_older;
      loaded_lasts <= read_lasts;
      outstanding <= outstanding + (read_issue ? (read_pair ? COUNT_BITS'(2) : COUNT_BITS'(1)) : '0) - COUNT_BITS'(pop);
    end
  end

  // Prefetch queue, filled up to two words a cycle
  logic [64:0]           queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS-1:0] queue_next;
  logic [COUNT_BITS-1:0] queue_count;

  assign queue_next = (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic        entry_clk;
    logic        take_older;
    logic        take_newer;
    logic [64:0] entry;

    assign take_older = loaded & (queue_tail == QUEUE_BITS'(q));
    assign take_newer = loaded & loaded_two & (queue_next == QUEUE_BITS'(q));

    xru_clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(take_older | take_newer),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_older) begin
        entry <= {loaded_lasts[0], read_held[loaded_older]};
      end else begin
        entry <= {loaded_lasts[1], read_held[!loaded_older]};
      end
    end

    assign queue[q] = entry;
  end

  assign pop = (queue_count != '0) & (!omap_valid | omap_ready);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (loaded) begin
        queue_tail <= loaded_two ? ((queue_next == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_next + 1'b1) : queue_next;
      end
      if (pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (loaded ? (loaded_two ? COUNT_BITS'(2) : COUNT_BITS'(1)) : '0) - COUNT_BITS'(pop);
    end
  end

  // South output register, loaded on omap_ready. The head index has room for more entries than
  // the queue holds at some sizes, so its read is guarded to keep every value defined.
  logic        output_clk;
  logic [64:0] queue_out;

  assign queue_out = (32'(queue_head) < QUEUE_DEPTH) ? queue[queue_head] : '0;

  xru_clock_gate u_output_gate (
    .clk(unit_clk),
    .enable(pop),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    omap_data <= queue_out[63:0];
    omap_last <= queue_out[64];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      omap_valid <= 1'b0;
    end else if (pop) begin
      omap_valid <= 1'b1;
    end else if (omap_ready) begin
      omap_valid <= 1'b0;
    end
  end

endmodule
