`timescale 1ns/1ps

// Probe on the 256x64 memory wrappers for the seed write check. It reaches inside the design, so it
// is built only into the seed probe bench and never into the bench that also runs on netlists.
module xru_tb_memory_probe (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] write_data
);

  import xru_tb_pkg::*;

  int bank = -1;

  initial
    bank = seed_check.attach($sformatf("%m"));

  always @(posedge clk)
    if (bank >= 0 && enable === 1'b1)
      seed_check.access(bank, write === 1'b1, address, write_data);

endmodule

bind xru_sram_1p_256x64 xru_tb_memory_probe u_bench_probe (
  .clk(clk),
  .enable(enable),
  .write(write),
  .address(address),
  .write_data(write_data)
);
