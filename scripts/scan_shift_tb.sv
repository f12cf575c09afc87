// Scan shift through every chain of a netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 1024;
  localparam real BALANCE = 0.05;
  localparam real HALF_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        log_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        log_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cap_valid = 1'b0;
  logic        cap_ready;
  logic [63:0] cap_resp = '0;
  logic [63:0] cap_exp = '0;
  logic [63:0] cap_xmask = '0;
  logic        cap_first = 1'b0;
  logic        cap_last = 1'b0;
  logic        pm_valid = 1'b0;
  logic        pm_ready;
  logic [63:0] pm_data = '0;
  logic        omap_valid;
  logic        omap_ready = 1'b0;
  logic [63:0] omap_data;
  logic        omap_last;
  logic        log_valid;
  logic        log_ready = 1'b0;
  logic [31:0] log_data;

  xru dut (.*);

  // The tester drives both clocks in phase at 50 MHz.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) log_clk = ~log_clk;

  int length [CHAINS];
  int errors = 0;

  // One shift: new scan inputs after the falling edge, outputs sampled before the rising edge
  task automatic shift(input logic [15:0] bits, output logic [15:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
    @(posedge clk);
  endtask

  initial begin
    logic [15:0] seen;
    logic [15:0] pattern [2 * LONGEST];
    automatic logic [31:0] state = 32'h1d87_2b41;
    int found;

    // Flush every chain with zeros
    for (int cycle = 0; cycle < LONGEST; cycle++) shift('0, seen);
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $error("chain %0d shows %b after %0d zeros", chain, seen[chain], LONGEST);
        errors++;
      end
    end

    // A single one in each chain gives its length
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    found = 0;
    shift('1, seen);
    for (int cycle = 1; cycle <= LONGEST && found < CHAINS; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[chain] === 1'b1) begin
          length[chain] = cycle;
          found++;
        end
      end
    end

    // A pseudo-random stream must come out of each chain unchanged, its length later
    for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[cycle] = state[15:0] ^ state[31:16];
    end
    for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
      shift(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && seen[chain] !== pattern[cycle - length[chain]][chain]) begin
          if (errors < 20) $error("chain %0d: bit %0d came out as %b", chain, cycle - length[chain], seen[chain]);
          errors++;
        end
      end
    end

    begin
      automatic int shortest = LONGEST;
      automatic int longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("FIGURE scan_chain_%0d_flops %0d", chain, length[chain]);
        if (length[chain] == 0) begin
          $error("chain %0d never returned its marker", chain);
          errors++;
        end
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
      end
      $display("FIGURE scan_chain_spread %0d to %0d flops", shortest, longest);
      if (real'(longest) > real'(shortest) * (1.0 + BALANCE)) begin
        $error("chains of %0d to %0d flops differ by more than %0.0f%%", shortest, longest, 100.0 * BALANCE);
        errors++;
      end
    end

    if (errors == 0) $display("SCAN PASS: %0d chains shift cleanly", CHAINS);
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
