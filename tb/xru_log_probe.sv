`timescale 1ns/1ps

// Probe on the log memory's write port for the record deadline check. It reaches inside the design,
// so it is built only into the log probe bench and never into the bench that also runs on netlists.
module xru_tb_log_probe (
  input logic        clk_a,
  input logic        write_enable,
  input logic [31:0] write_data
);

  import xru_tb_pkg::*;

  initial
    log_write_check.attach();

  always @(posedge clk_a)
    if (write_enable === 1'b1)
      log_write_check.write($realtime, write_data);

endmodule

bind xru_sram_2p_256x32 xru_tb_log_probe u_bench_probe (
  .clk_a(clk_a),
  .write_enable(write_enable),
  .write_data(write_data)
);
