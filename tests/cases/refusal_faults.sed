# A sequencer whose mask fill takes four cycles more and whose seed stage one cycle more, so that
# every refused start is taken later
s/localparam int FILL_CYCLES = (CHAINS \/ 64 + 1) \/ 2;/localparam int FILL_CYCLES = (CHAINS \/ 64 + 1) \/ 2 + 4;/
/^  logic        seed_busy;$/a\  logic        seed_late;
s/assign next_slot1_seed_ready = !move2 & (slot1_seed_ready | seed_busy);/assign next_slot1_seed_ready = !move2 \& (slot1_seed_ready | seed_late);/
/^  \/\/ Slot 0 and the fill count$/i\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      seed_late <= 1'b0;\
    end else begin\
      seed_late <= seed_busy;\
    end\
  end\

