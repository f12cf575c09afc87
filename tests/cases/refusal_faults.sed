# A sequencer whose mask fill takes four cycles more and whose seed stage one cycle more, so that
# every refused start is taken later
s/localparam int FILL_CYCLES = (CHAINS \/ 64 + 1) \/ 2;/localparam int FILL_CYCLES = (CHAINS \/ 64 + 1) \/ 2 + 4;/
/^  logic        seed_busy;$/a\  logic        seed_late;
s/slot1_seed_ready <= !move2 & (slot1_seed_ready | seed_busy);/slot1_seed_ready <= !move2 \& (slot1_seed_ready | seed_late);\n      seed_late <= seed_busy;/
s/^      seed_busy <= 1'b0;$/      seed_busy <= 1'b0;\n      seed_late <= 1'b0;/
