// North port command unit. Words pass an input register and a one-word holding register, and
// the oldest word is processed at most one a cycle. Headers set up the parser, data words go to
// the seed and schedule memories or the tap register, and malformed commands raise an event.
module xru_cmd
  import xru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // North port
  input  logic        pm_valid,
  output logic        pm_ready,
  input  logic [63:0] pm_data,

  // Configuration, and a mask fill that starts or runs at the coming edge
  output logic [63:0] taps,
  input  logic        fill_busy,

  // Seed and schedule memories, behind the sequencer
  output logic        seed_write_valid,
  input  logic        seed_write_ready,
  output logic [9:0]  seed_write_index,
  output logic [63:0] seed_write_data,
  output logic        schedule_write_valid,
  output logic [7:0]  schedule_write_address,
  output logic [31:0] schedule_write_data,
  output logic        commit_valid,
  output logic [8:0]  commit_count,
  input  logic        commit_waiting,

  // Counter dump and event records
  input  logic        core_open,
  input  logic        seq_event_valid,
  output logic        dump_req,
  input  logic        dump_ack,
  output logic        cmd_hold,
  output logic        cmd_event_valid,
  output logic [7:0]  cmd_event_code,
  input  logic        cmd_event_ack
);

  typedef enum logic [2:0] {
    HEADER,
    SEED_DATA,
    SCHEDULE_DATA,
    CONFIG_DATA,
    DISCARD_DATA
  } mode_t;

  logic        input_valid;
  logic [63:0] input_word;
  logic        holding_valid;
  logic [63:0] holding_word;
  mode_t       mode;
  logic [9:0]  remaining;
  logic [9:0]  index;

  logic        take;
  logic        head_valid;
  logic [63:0] head;
  logic [3:0]  opcode;
  logic [10:0] seed_end;
  logic [8:0]  schedule_end;
  logic [8:0]  entries;
  logic        header_bad;
  logic [7:0]  header_code;
  logic        header_ready;
  logic        ready;
  logic        advance;
  logic        header_step;
  logic        data_step;
  logic        last_data;
  logic        raise_event;
  logic        event_next;
  logic        holding_load;
  logic        holding_valid_next;
  logic        config_write;

  // Oldest word first
  assign take = pm_valid & pm_ready;
  assign head_valid = holding_valid | input_valid;
  assign head = holding_valid ? holding_word : input_word;
  assign opcode = head[63:60];

  // Header checks
  assign seed_end = 11'(head[57:48]) + 11'(head[9:0]) + 11'd1;
  assign schedule_end = 9'(head[55:48]) + 9'(head[7:0]) + 9'd1;
  assign entries = head[8:0];

  always_comb begin
    header_bad = 1'b0;
    header_code = EV_OPCODE;
    header_ready = 1'b1;
    case (opcode)
      OP_SEED: begin
        header_bad = seed_end > 11'd1024;
        header_code = EV_SEED_RANGE;
      end
      OP_SCHEDULE: begin
        header_bad = schedule_end > 9'd256;
        header_code = EV_SCHEDULE_RANGE;
        header_ready = !commit_waiting;
      end
      OP_COMMIT: begin
        header_bad = entries == 9'd0 || entries > 9'd256;
        header_code = EV_COMMIT_COUNT;
        header_ready = !commit_waiting;
      end
      OP_CONFIG: begin
        header_bad = head[7:0] != 8'd0;
        header_code = EV_CONFIG_ADDRESS;
      end
      OP_DUMP: begin
        header_ready = !dump_req & !seq_event_valid & !cmd_event_valid & core_open;
      end
      default: begin
        header_bad = 1'b1;
      end
    endcase
  end

  // Only one event record waits at a time, so a second malformed header waits for the first. Every
  // header behind a dump waits for its counter record, so that records keep the order of the commands.
  // A fill steps with the live taps, so a tap value waits until no fill starts or runs and every mask
  // is expanded with one tap value.
  always_comb begin
    case (mode)
      HEADER: ready = header_ready & !dump_req & !(header_bad & cmd_event_valid);
      SEED_DATA: ready = seed_write_ready;
      CONFIG_DATA: ready = !fill_busy;
      default: ready = 1'b1;
    endcase
  end

  assign advance = head_valid & ready;
  assign header_step = advance & (mode == HEADER);
  assign data_step = advance & (mode != HEADER);
  assign last_data = remaining == 10'd0;
  assign raise_event = header_step & header_bad;

  // Memory writes and commits, done at the coming edge
  assign seed_write_valid = head_valid & (mode == SEED_DATA);
  assign seed_write_index = index;
  assign seed_write_data = head;
  // A schedule data word is always ready, so its write does not wait on the tap word's hold
  assign schedule_write_valid = head_valid & (mode == SCHEDULE_DATA);
  assign schedule_write_address = index[7:0];
  assign schedule_write_data = head[31:0];
  assign commit_valid = header_step & !header_bad & (opcode == OP_COMMIT);
  assign commit_count = entries;
  assign config_write = data_step & (mode == CONFIG_DATA);

  // A dump closes the west port from the edge after it reaches the head, even while it waits
  logic head_dump;

  assign head_dump = head_valid & (mode == HEADER) & (opcode == OP_DUMP);

  // Beats taken after an event's processing edge must wait too
  assign cmd_hold = dump_req | head_dump | cmd_event_valid | raise_event;

  // Input and holding registers
  assign holding_load = !holding_valid & input_valid & !advance & take;
  assign holding_valid_next = holding_valid ? (!advance | input_valid) : holding_load;
  assign event_next = raise_event | (cmd_event_valid & !cmd_event_ack);

  logic input_clk;
  logic holding_clk;

  xru_clock_gate u_input_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  xru_clock_gate u_holding_gate (
    .clk(clk),
    .enable(holding_load | (holding_valid & advance & input_valid)),
    .scan_en(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= pm_data;
  end

  always_ff @(posedge holding_clk) begin
    holding_word <= input_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      holding_valid <= 1'b0;
    end else begin
      input_valid <= take | (input_valid & !advance);
      holding_valid <= holding_valid_next;
    end
  end

  // rst_n reaches this unit only at an edge, but pm_ready falls as soon as the core reset asserts.
  // The two resets are released through separate synchronizers, so pm_ready also takes this unit's
  // reset as data and rises only once the unit is out of it. That reset is a register output in clk.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pm_ready <= 1'b0;
    end else begin
      pm_ready <= rst_n & !holding_valid_next & !event_next;
    end
  end

  // Parser state
  logic parser_clk;

  xru_clock_gate u_parser_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= HEADER;
      remaining <= '0;
      index <= '0;
    end else if (header_step) begin
      remaining <= '0;
      index <= '0;
      case (opcode)
        OP_SEED: begin
          mode <= header_bad ? DISCARD_DATA : SEED_DATA;
          remaining <= head[57:48];
          index <= head[9:0];
        end
        OP_SCHEDULE: begin
          mode <= header_bad ? DISCARD_DATA : SCHEDULE_DATA;
          remaining <= 10'(head[55:48]);
          index <= 10'(head[7:0]);
        end
        OP_CONFIG: begin
          mode <= header_bad ? DISCARD_DATA : CONFIG_DATA;
        end
        default: begin
          mode <= HEADER;
        end
      endcase
    end else begin
      mode <= last_data ? HEADER : mode;
      remaining <= remaining - 10'd1;
      index <= index + 10'd1;
    end
  end

  // Tap register
  logic taps_clk;

  xru_clock_gate u_taps_gate (
    .clk(clk),
    .enable(config_write),
    .scan_en(scan_en),
    .gated_clk(taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= TAPS_RESET;
    end else begin
      taps <= head;
    end
  end

  // Dump request and event record
  logic event_clk;

  xru_clock_gate u_event_gate (
    .clk(clk),
    .enable(raise_event),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    cmd_event_code <= header_code;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_req <= 1'b0;
      cmd_event_valid <= 1'b0;
    end else begin
      dump_req <= (dump_req & !dump_ack) | (header_step & (opcode == OP_DUMP));
      cmd_event_valid <= event_next;
    end
  end

endmodule
