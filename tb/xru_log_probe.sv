`timescale 1ns/1ps

// Probes on the log memory's write port and the core side's resets for the record deadline check. They
// reach inside the design, so they are built only into the log probe bench and never into the bench that
// also runs on netlists.
package xru_log_probe_pkg;

  // Set from a reset's assertion until the core side's write port has left its reset
  bit reset_pending = 0;

endpackage

module xru_tb_log_probe (
  input logic        clk_a,
  input logic        write_enable,
  input logic [31:0] write_data
);

  import xru_tb_pkg::*;
  import xru_log_probe_pkg::*;

  initial
    log_write_check.attach();

  // Words written while a reset is on its way to the core side's write port are never handed to the log
  // side (a log reset flushes them, and the pointer request clears at once on a core reset), and the
  // bench stopped waiting for their beats at the reset.
  always @(posedge clk_a)
    if (write_enable === 1'b1 && !reset_pending)
      log_write_check.write($realtime, write_data);

endmodule

// The core side's write port sees either reset two or three clk edges after it is asserted. On a log reset
// alone it drops the records of the beats taken up to that edge, so the check stops waiting for those beats
// there as well. The pointer request sees a core reset at once.
module xru_tb_log_reset_probe (
  input logic write_rst_n,
  input logic request_rst_n,
  input logic log_rst_n
);

  import xru_tb_pkg::*;
  import xru_log_probe_pkg::*;

  always @(negedge log_rst_n or negedge request_rst_n)
    reset_pending = 1;

  always @(negedge write_rst_n)
    log_write_check.reset();

  always @(posedge write_rst_n)
    reset_pending = 0;

endmodule

bind xru_sram_2p_256x32 xru_tb_log_probe u_bench_probe (
  .clk_a(clk_a),
  .write_enable(write_enable),
  .write_data(write_data)
);

bind xru_log_fifo xru_tb_log_reset_probe u_bench_reset_probe (
  .write_rst_n(write_rst_n),
  .request_rst_n(request_rst_n),
  .log_rst_n(log_rst_n)
);
