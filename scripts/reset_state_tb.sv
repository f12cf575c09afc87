// Four-state run from power-up: no control output may be unknown once both resets have acted
`timescale 1ns/1ps
module reset_state_tb;

  localparam real CORE_HALF_PERIOD = 3.57;
  localparam real LOG_HALF_PERIOD = 5.0;
  localparam real RESET_NS = 30.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic        clk = 1'b0;
  logic        log_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        log_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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
  logic        omap_ready = 1'b1;
  logic [63:0] omap_data;
  logic        omap_last;
  logic        log_valid;
  logic        log_ready = 1'b1;
  logic [31:0] log_data;

  xru dut (.*);

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always #(LOG_HALF_PERIOD) log_clk = ~log_clk;

  // Handshake outputs only. omap_last belongs to the map word and, like the data buses, may hold anything
  // while its valid is low.
  function automatic logic [3:0] controls();
    return {cap_ready, pm_ready, omap_valid, log_valid};
  endfunction

  initial begin
    automatic int errors = 0;
    #(RESET_NS);
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge log_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls())) begin
        if (errors < 10)
          $error("cycle %0d after reset: cap_ready %b, pm_ready %b, omap_valid %b, log_valid %b",
                 cycle, cap_ready, pm_ready, omap_valid, log_valid);
        errors++;
      end
    end
`ifdef COUNTER_SEQUENCE
    // ECO 1's sequence registers sit on no port, so they are read by name and must hold their reset value.
    if (dut.\u_record.counter_sequence[0]  !== 1'b0 || dut.\u_record.counter_sequence[1]  !== 1'b0) begin
      $error("counter sequence registers %b%b after reset", dut.\u_record.counter_sequence[1] ,
             dut.\u_record.counter_sequence[0] );
      errors++;
    end
`endif
    if (errors == 0) $display("RESET STATE PASS: no control output unknown in %0d cycles", CHECK_CYCLES);
    else $display("RESET STATE FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
