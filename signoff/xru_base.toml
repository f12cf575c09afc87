# Debrecen-XRU, the RTL without ECO 1's patch: its lock, design, bench, coverage and mutants alone. No layout
# is built from it, so the other checks of this configuration can't run.
include = "signoff/xru.limits.toml"
design = "design.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAMs' views from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# Log FIFO handshakes between clk and log_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_log_fifo.read_gray", "u_log_fifo.flush_req", "u_log_fifo.flush_ack", "u_log_fifo.ptr_req", "u_log_fifo.ptr_ack"]
reason = "Gray-coded read pointer and the four-phase flush and pointer handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_log_fifo.published_ptr"]
reason = "the write pointer is held while its request is up and is captured on the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "log_rst_n"]
modes = ["func"]
reason = "the core reset asserts at once and the log reset at once on the log side; in clk the log reset, and the core reset for the units that drive the seed, schedule and log memories, assert through two flops; every release goes through a reset synchronizer in each clock that the reset clears"
