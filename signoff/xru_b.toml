# Debrecen-XRU, stepping B: the RTL with ECO 1's patch
include = "signoff/xru.limits.toml"
design = "eco/design.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

# B is never synthesized on its own. It starts from A's routed netlist, so that netlist, without its fill
# cells, is the one that B's final netlist is proved equal to. B's outline stage writes it.
[files]
synth = "build/xru_b/stepping_a.v"
def = "build/xru_b/final.def"
gds = "build/xru_b/xru.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "hand_off/xru_b/*.lef"
built = "build/xru_b/views/*.lef"

[[rebuilt]]
committed = "hand_off/xru_b/*.lib"
built = "build/xru_b/views/*.lib"

[[rebuilt]]
committed = "hand_off/xru_b/*.sdc"
built = "build/xru_b/views/*.sdc"

[[rebuilt]]
committed = "hand_off/xru_b/*_spares.tsv"
built = "build/xru_b/views/*_spares.tsv"

[[rebuilt]]
committed = "hand_off/xru_b/*_spare_clocks.tsv"
built = "build/xru_b/views/*_spare_clocks.tsv"

# Power as for A, fed at the same assumed TopMetal2 crossings over B's own stripes. 'make power-sources-b'
# prints these lines from B's final DEF.
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
sources.VDD = [
  ["TopMetal1", 100.08, 100.0], ["TopMetal1", 100.08, 200.0], ["TopMetal1", 100.08, 300.0], ["TopMetal1", 100.08, 400.0], ["TopMetal1", 100.08, 500.0], ["TopMetal1", 100.08, 600.0], ["TopMetal1", 100.08, 700.0], ["TopMetal1", 100.08, 800.0], ["TopMetal1", 100.08, 900.0], ["TopMetal1", 100.08, 1000.0], ["TopMetal1", 100.08, 1100.0], ["TopMetal1", 100.08, 1200.0], ["TopMetal1", 100.08, 1300.0], ["TopMetal1", 100.08, 1400.0],
  ["TopMetal1", 220.08, 100.0], ["TopMetal1", 220.08, 200.0], ["TopMetal1", 220.08, 300.0], ["TopMetal1", 220.08, 400.0], ["TopMetal1", 220.08, 500.0], ["TopMetal1", 220.08, 600.0], ["TopMetal1", 220.08, 700.0], ["TopMetal1", 220.08, 800.0], ["TopMetal1", 220.08, 900.0], ["TopMetal1", 220.08, 1000.0], ["TopMetal1", 220.08, 1100.0], ["TopMetal1", 220.08, 1200.0], ["TopMetal1", 220.08, 1300.0], ["TopMetal1", 220.08, 1400.0],
  ["TopMetal1", 340.08, 100.0], ["TopMetal1", 340.08, 200.0], ["TopMetal1", 340.08, 300.0], ["TopMetal1", 340.08, 400.0], ["TopMetal1", 340.08, 500.0], ["TopMetal1", 340.08, 600.0], ["TopMetal1", 340.08, 700.0], ["TopMetal1", 340.08, 800.0], ["TopMetal1", 340.08, 900.0], ["TopMetal1", 340.08, 1000.0], ["TopMetal1", 340.08, 1100.0], ["TopMetal1", 340.08, 1200.0], ["TopMetal1", 340.08, 1300.0], ["TopMetal1", 340.08, 1400.0],
  ["TopMetal1", 460.08, 100.0], ["TopMetal1", 460.08, 200.0], ["TopMetal1", 460.08, 300.0], ["TopMetal1", 460.08, 400.0], ["TopMetal1", 460.08, 500.0], ["TopMetal1", 460.08, 600.0], ["TopMetal1", 460.08, 700.0], ["TopMetal1", 460.08, 800.0], ["TopMetal1", 460.08, 900.0], ["TopMetal1", 460.08, 1000.0], ["TopMetal1", 460.08, 1100.0], ["TopMetal1", 460.08, 1200.0], ["TopMetal1", 460.08, 1300.0], ["TopMetal1", 460.08, 1400.0],
  ["TopMetal1", 580.08, 100.0], ["TopMetal1", 580.08, 200.0], ["TopMetal1", 580.08, 300.0], ["TopMetal1", 580.08, 400.0], ["TopMetal1", 580.08, 500.0], ["TopMetal1", 580.08, 600.0], ["TopMetal1", 580.08, 700.0], ["TopMetal1", 580.08, 800.0], ["TopMetal1", 580.08, 900.0], ["TopMetal1", 580.08, 1000.0], ["TopMetal1", 580.08, 1100.0], ["TopMetal1", 580.08, 1200.0], ["TopMetal1", 580.08, 1300.0], ["TopMetal1", 580.08, 1400.0],
  ["TopMetal1", 700.08, 100.0], ["TopMetal1", 700.08, 200.0], ["TopMetal1", 700.08, 300.0], ["TopMetal1", 700.08, 400.0], ["TopMetal1", 700.08, 500.0], ["TopMetal1", 700.08, 600.0], ["TopMetal1", 700.08, 700.0], ["TopMetal1", 700.08, 800.0], ["TopMetal1", 700.08, 900.0], ["TopMetal1", 700.08, 1000.0], ["TopMetal1", 700.08, 1100.0], ["TopMetal1", 700.08, 1200.0], ["TopMetal1", 700.08, 1300.0], ["TopMetal1", 700.08, 1400.0],
  ["TopMetal1", 820.08, 100.0], ["TopMetal1", 820.08, 200.0], ["TopMetal1", 820.08, 300.0], ["TopMetal1", 820.08, 400.0], ["TopMetal1", 820.08, 500.0], ["TopMetal1", 820.08, 600.0], ["TopMetal1", 820.08, 700.0], ["TopMetal1", 820.08, 800.0], ["TopMetal1", 820.08, 900.0], ["TopMetal1", 820.08, 1000.0], ["TopMetal1", 820.08, 1100.0], ["TopMetal1", 820.08, 1200.0], ["TopMetal1", 820.08, 1300.0], ["TopMetal1", 820.08, 1400.0],
  ["TopMetal1", 940.08, 100.0], ["TopMetal1", 940.08, 200.0], ["TopMetal1", 940.08, 300.0], ["TopMetal1", 940.08, 400.0], ["TopMetal1", 940.08, 500.0], ["TopMetal1", 940.08, 600.0], ["TopMetal1", 940.08, 700.0], ["TopMetal1", 940.08, 800.0], ["TopMetal1", 940.08, 900.0], ["TopMetal1", 940.08, 1000.0], ["TopMetal1", 940.08, 1100.0], ["TopMetal1", 940.08, 1200.0], ["TopMetal1", 940.08, 1300.0], ["TopMetal1", 940.08, 1400.0],
  ["TopMetal1", 1060.08, 100.0], ["TopMetal1", 1060.08, 200.0], ["TopMetal1", 1060.08, 300.0], ["TopMetal1", 1060.08, 400.0], ["TopMetal1", 1060.08, 500.0], ["TopMetal1", 1060.08, 600.0], ["TopMetal1", 1060.08, 700.0], ["TopMetal1", 1060.08, 800.0], ["TopMetal1", 1060.08, 900.0], ["TopMetal1", 1060.08, 1000.0], ["TopMetal1", 1060.08, 1100.0], ["TopMetal1", 1060.08, 1200.0], ["TopMetal1", 1060.08, 1300.0], ["TopMetal1", 1060.08, 1400.0],
  ["TopMetal1", 1180.08, 100.0], ["TopMetal1", 1180.08, 200.0], ["TopMetal1", 1180.08, 300.0], ["TopMetal1", 1180.08, 400.0], ["TopMetal1", 1180.08, 500.0], ["TopMetal1", 1180.08, 600.0], ["TopMetal1", 1180.08, 700.0], ["TopMetal1", 1180.08, 800.0], ["TopMetal1", 1180.08, 900.0], ["TopMetal1", 1180.08, 1000.0], ["TopMetal1", 1180.08, 1100.0], ["TopMetal1", 1180.08, 1200.0], ["TopMetal1", 1180.08, 1300.0], ["TopMetal1", 1180.08, 1400.0],
  ["TopMetal1", 1300.08, 100.0], ["TopMetal1", 1300.08, 200.0], ["TopMetal1", 1300.08, 300.0], ["TopMetal1", 1300.08, 400.0], ["TopMetal1", 1300.08, 500.0], ["TopMetal1", 1300.08, 600.0], ["TopMetal1", 1300.08, 700.0], ["TopMetal1", 1300.08, 800.0], ["TopMetal1", 1300.08, 900.0], ["TopMetal1", 1300.08, 1000.0], ["TopMetal1", 1300.08, 1100.0], ["TopMetal1", 1300.08, 1200.0], ["TopMetal1", 1300.08, 1300.0], ["TopMetal1", 1300.08, 1400.0],
  ["TopMetal1", 1420.08, 100.0], ["TopMetal1", 1420.08, 200.0], ["TopMetal1", 1420.08, 300.0], ["TopMetal1", 1420.08, 400.0], ["TopMetal1", 1420.08, 500.0], ["TopMetal1", 1420.08, 600.0], ["TopMetal1", 1420.08, 700.0], ["TopMetal1", 1420.08, 800.0], ["TopMetal1", 1420.08, 900.0], ["TopMetal1", 1420.08, 1000.0], ["TopMetal1", 1420.08, 1100.0], ["TopMetal1", 1420.08, 1200.0], ["TopMetal1", 1420.08, 1300.0], ["TopMetal1", 1420.08, 1400.0],
  ["TopMetal1", 1540.08, 100.0], ["TopMetal1", 1540.08, 200.0], ["TopMetal1", 1540.08, 300.0], ["TopMetal1", 1540.08, 400.0], ["TopMetal1", 1540.08, 500.0], ["TopMetal1", 1540.08, 600.0], ["TopMetal1", 1540.08, 700.0], ["TopMetal1", 1540.08, 800.0], ["TopMetal1", 1540.08, 900.0], ["TopMetal1", 1540.08, 1000.0], ["TopMetal1", 1540.08, 1100.0], ["TopMetal1", 1540.08, 1200.0], ["TopMetal1", 1540.08, 1300.0], ["TopMetal1", 1540.08, 1400.0],
  ["TopMetal1", 1660.08, 100.0], ["TopMetal1", 1660.08, 200.0], ["TopMetal1", 1660.08, 300.0], ["TopMetal1", 1660.08, 400.0], ["TopMetal1", 1660.08, 500.0], ["TopMetal1", 1660.08, 600.0], ["TopMetal1", 1660.08, 700.0], ["TopMetal1", 1660.08, 800.0], ["TopMetal1", 1660.08, 900.0], ["TopMetal1", 1660.08, 1000.0], ["TopMetal1", 1660.08, 1100.0], ["TopMetal1", 1660.08, 1200.0], ["TopMetal1", 1660.08, 1300.0], ["TopMetal1", 1660.08, 1400.0],
  ["TopMetal1", 1780.08, 100.0], ["TopMetal1", 1780.08, 200.0], ["TopMetal1", 1780.08, 300.0], ["TopMetal1", 1780.08, 400.0], ["TopMetal1", 1780.08, 500.0], ["TopMetal1", 1780.08, 600.0], ["TopMetal1", 1780.08, 700.0], ["TopMetal1", 1780.08, 800.0], ["TopMetal1", 1780.08, 900.0], ["TopMetal1", 1780.08, 1000.0], ["TopMetal1", 1780.08, 1100.0], ["TopMetal1", 1780.08, 1200.0], ["TopMetal1", 1780.08, 1300.0], ["TopMetal1", 1780.08, 1400.0],
  ["TopMetal1", 1900.08, 100.0], ["TopMetal1", 1900.08, 200.0], ["TopMetal1", 1900.08, 300.0], ["TopMetal1", 1900.08, 400.0], ["TopMetal1", 1900.08, 500.0], ["TopMetal1", 1900.08, 600.0], ["TopMetal1", 1900.08, 700.0], ["TopMetal1", 1900.08, 800.0], ["TopMetal1", 1900.08, 900.0], ["TopMetal1", 1900.08, 1000.0], ["TopMetal1", 1900.08, 1100.0], ["TopMetal1", 1900.08, 1200.0], ["TopMetal1", 1900.08, 1300.0], ["TopMetal1", 1900.08, 1400.0],
  ["TopMetal1", 2020.08, 100.0], ["TopMetal1", 2020.08, 200.0], ["TopMetal1", 2020.08, 300.0], ["TopMetal1", 2020.08, 400.0], ["TopMetal1", 2020.08, 500.0], ["TopMetal1", 2020.08, 600.0], ["TopMetal1", 2020.08, 700.0], ["TopMetal1", 2020.08, 800.0], ["TopMetal1", 2020.08, 900.0], ["TopMetal1", 2020.08, 1000.0], ["TopMetal1", 2020.08, 1100.0], ["TopMetal1", 2020.08, 1200.0], ["TopMetal1", 2020.08, 1300.0], ["TopMetal1", 2020.08, 1400.0],
]
sources.VSS = [
  ["TopMetal1", 40.08, 100.0], ["TopMetal1", 40.08, 200.0], ["TopMetal1", 40.08, 300.0], ["TopMetal1", 40.08, 400.0], ["TopMetal1", 40.08, 500.0], ["TopMetal1", 40.08, 600.0], ["TopMetal1", 40.08, 700.0], ["TopMetal1", 40.08, 800.0], ["TopMetal1", 40.08, 900.0], ["TopMetal1", 40.08, 1000.0], ["TopMetal1", 40.08, 1100.0], ["TopMetal1", 40.08, 1200.0], ["TopMetal1", 40.08, 1300.0], ["TopMetal1", 40.08, 1400.0],
  ["TopMetal1", 160.08, 100.0], ["TopMetal1", 160.08, 200.0], ["TopMetal1", 160.08, 300.0], ["TopMetal1", 160.08, 400.0], ["TopMetal1", 160.08, 500.0], ["TopMetal1", 160.08, 600.0], ["TopMetal1", 160.08, 700.0], ["TopMetal1", 160.08, 800.0], ["TopMetal1", 160.08, 900.0], ["TopMetal1", 160.08, 1000.0], ["TopMetal1", 160.08, 1100.0], ["TopMetal1", 160.08, 1200.0], ["TopMetal1", 160.08, 1300.0], ["TopMetal1", 160.08, 1400.0],
  ["TopMetal1", 280.08, 100.0], ["TopMetal1", 280.08, 200.0], ["TopMetal1", 280.08, 300.0], ["TopMetal1", 280.08, 400.0], ["TopMetal1", 280.08, 500.0], ["TopMetal1", 280.08, 600.0], ["TopMetal1", 280.08, 700.0], ["TopMetal1", 280.08, 800.0], ["TopMetal1", 280.08, 900.0], ["TopMetal1", 280.08, 1000.0], ["TopMetal1", 280.08, 1100.0], ["TopMetal1", 280.08, 1200.0], ["TopMetal1", 280.08, 1300.0], ["TopMetal1", 280.08, 1400.0],
  ["TopMetal1", 400.08, 100.0], ["TopMetal1", 400.08, 200.0], ["TopMetal1", 400.08, 300.0], ["TopMetal1", 400.08, 400.0], ["TopMetal1", 400.08, 500.0], ["TopMetal1", 400.08, 600.0], ["TopMetal1", 400.08, 700.0], ["TopMetal1", 400.08, 800.0], ["TopMetal1", 400.08, 900.0], ["TopMetal1", 400.08, 1000.0], ["TopMetal1", 400.08, 1100.0], ["TopMetal1", 400.08, 1200.0], ["TopMetal1", 400.08, 1300.0], ["TopMetal1", 400.08, 1400.0],
  ["TopMetal1", 520.08, 100.0], ["TopMetal1", 520.08, 200.0], ["TopMetal1", 520.08, 300.0], ["TopMetal1", 520.08, 400.0], ["TopMetal1", 520.08, 500.0], ["TopMetal1", 520.08, 600.0], ["TopMetal1", 520.08, 700.0], ["TopMetal1", 520.08, 800.0], ["TopMetal1", 520.08, 900.0], ["TopMetal1", 520.08, 1000.0], ["TopMetal1", 520.08, 1100.0], ["TopMetal1", 520.08, 1200.0], ["TopMetal1", 520.08, 1300.0], ["TopMetal1", 520.08, 1400.0],
  ["TopMetal1", 640.08, 100.0], ["TopMetal1", 640.08, 200.0], ["TopMetal1", 640.08, 300.0], ["TopMetal1", 640.08, 400.0], ["TopMetal1", 640.08, 500.0], ["TopMetal1", 640.08, 600.0], ["TopMetal1", 640.08, 700.0], ["TopMetal1", 640.08, 800.0], ["TopMetal1", 640.08, 900.0], ["TopMetal1", 640.08, 1000.0], ["TopMetal1", 640.08, 1100.0], ["TopMetal1", 640.08, 1200.0], ["TopMetal1", 640.08, 1300.0], ["TopMetal1", 640.08, 1400.0],
  ["TopMetal1", 760.08, 100.0], ["TopMetal1", 760.08, 200.0], ["TopMetal1", 760.08, 300.0], ["TopMetal1", 760.08, 400.0], ["TopMetal1", 760.08, 500.0], ["TopMetal1", 760.08, 600.0], ["TopMetal1", 760.08, 700.0], ["TopMetal1", 760.08, 800.0], ["TopMetal1", 760.08, 900.0], ["TopMetal1", 760.08, 1000.0], ["TopMetal1", 760.08, 1100.0], ["TopMetal1", 760.08, 1200.0], ["TopMetal1", 760.08, 1300.0], ["TopMetal1", 760.08, 1400.0],
  ["TopMetal1", 880.08, 100.0], ["TopMetal1", 880.08, 200.0], ["TopMetal1", 880.08, 300.0], ["TopMetal1", 880.08, 400.0], ["TopMetal1", 880.08, 500.0], ["TopMetal1", 880.08, 600.0], ["TopMetal1", 880.08, 700.0], ["TopMetal1", 880.08, 800.0], ["TopMetal1", 880.08, 900.0], ["TopMetal1", 880.08, 1000.0], ["TopMetal1", 880.08, 1100.0], ["TopMetal1", 880.08, 1200.0], ["TopMetal1", 880.08, 1300.0], ["TopMetal1", 880.08, 1400.0],
  ["TopMetal1", 1000.08, 100.0], ["TopMetal1", 1000.08, 200.0], ["TopMetal1", 1000.08, 300.0], ["TopMetal1", 1000.08, 400.0], ["TopMetal1", 1000.08, 500.0], ["TopMetal1", 1000.08, 600.0], ["TopMetal1", 1000.08, 700.0], ["TopMetal1", 1000.08, 800.0], ["TopMetal1", 1000.08, 900.0], ["TopMetal1", 1000.08, 1000.0], ["TopMetal1", 1000.08, 1100.0], ["TopMetal1", 1000.08, 1200.0], ["TopMetal1", 1000.08, 1300.0], ["TopMetal1", 1000.08, 1400.0],
  ["TopMetal1", 1120.08, 100.0], ["TopMetal1", 1120.08, 200.0], ["TopMetal1", 1120.08, 300.0], ["TopMetal1", 1120.08, 400.0], ["TopMetal1", 1120.08, 500.0], ["TopMetal1", 1120.08, 600.0], ["TopMetal1", 1120.08, 700.0], ["TopMetal1", 1120.08, 800.0], ["TopMetal1", 1120.08, 900.0], ["TopMetal1", 1120.08, 1000.0], ["TopMetal1", 1120.08, 1100.0], ["TopMetal1", 1120.08, 1200.0], ["TopMetal1", 1120.08, 1300.0], ["TopMetal1", 1120.08, 1400.0],
  ["TopMetal1", 1240.08, 100.0], ["TopMetal1", 1240.08, 200.0], ["TopMetal1", 1240.08, 300.0], ["TopMetal1", 1240.08, 400.0], ["TopMetal1", 1240.08, 500.0], ["TopMetal1", 1240.08, 600.0], ["TopMetal1", 1240.08, 700.0], ["TopMetal1", 1240.08, 800.0], ["TopMetal1", 1240.08, 900.0], ["TopMetal1", 1240.08, 1000.0], ["TopMetal1", 1240.08, 1100.0], ["TopMetal1", 1240.08, 1200.0], ["TopMetal1", 1240.08, 1300.0], ["TopMetal1", 1240.08, 1400.0],
  ["TopMetal1", 1360.08, 100.0], ["TopMetal1", 1360.08, 200.0], ["TopMetal1", 1360.08, 300.0], ["TopMetal1", 1360.08, 400.0], ["TopMetal1", 1360.08, 500.0], ["TopMetal1", 1360.08, 600.0], ["TopMetal1", 1360.08, 700.0], ["TopMetal1", 1360.08, 800.0], ["TopMetal1", 1360.08, 900.0], ["TopMetal1", 1360.08, 1000.0], ["TopMetal1", 1360.08, 1100.0], ["TopMetal1", 1360.08, 1200.0], ["TopMetal1", 1360.08, 1300.0], ["TopMetal1", 1360.08, 1400.0],
  ["TopMetal1", 1480.08, 100.0], ["TopMetal1", 1480.08, 200.0], ["TopMetal1", 1480.08, 300.0], ["TopMetal1", 1480.08, 400.0], ["TopMetal1", 1480.08, 500.0], ["TopMetal1", 1480.08, 600.0], ["TopMetal1", 1480.08, 700.0], ["TopMetal1", 1480.08, 800.0], ["TopMetal1", 1480.08, 900.0], ["TopMetal1", 1480.08, 1000.0], ["TopMetal1", 1480.08, 1100.0], ["TopMetal1", 1480.08, 1200.0], ["TopMetal1", 1480.08, 1300.0], ["TopMetal1", 1480.08, 1400.0],
  ["TopMetal1", 1600.08, 100.0], ["TopMetal1", 1600.08, 200.0], ["TopMetal1", 1600.08, 300.0], ["TopMetal1", 1600.08, 400.0], ["TopMetal1", 1600.08, 500.0], ["TopMetal1", 1600.08, 600.0], ["TopMetal1", 1600.08, 700.0], ["TopMetal1", 1600.08, 800.0], ["TopMetal1", 1600.08, 900.0], ["TopMetal1", 1600.08, 1000.0], ["TopMetal1", 1600.08, 1100.0], ["TopMetal1", 1600.08, 1200.0], ["TopMetal1", 1600.08, 1300.0], ["TopMetal1", 1600.08, 1400.0],
  ["TopMetal1", 1720.08, 100.0], ["TopMetal1", 1720.08, 200.0], ["TopMetal1", 1720.08, 300.0], ["TopMetal1", 1720.08, 400.0], ["TopMetal1", 1720.08, 500.0], ["TopMetal1", 1720.08, 600.0], ["TopMetal1", 1720.08, 700.0], ["TopMetal1", 1720.08, 800.0], ["TopMetal1", 1720.08, 900.0], ["TopMetal1", 1720.08, 1000.0], ["TopMetal1", 1720.08, 1100.0], ["TopMetal1", 1720.08, 1200.0], ["TopMetal1", 1720.08, 1300.0], ["TopMetal1", 1720.08, 1400.0],
  ["TopMetal1", 1840.08, 100.0], ["TopMetal1", 1840.08, 200.0], ["TopMetal1", 1840.08, 300.0], ["TopMetal1", 1840.08, 400.0], ["TopMetal1", 1840.08, 500.0], ["TopMetal1", 1840.08, 600.0], ["TopMetal1", 1840.08, 700.0], ["TopMetal1", 1840.08, 800.0], ["TopMetal1", 1840.08, 900.0], ["TopMetal1", 1840.08, 1000.0], ["TopMetal1", 1840.08, 1100.0], ["TopMetal1", 1840.08, 1200.0], ["TopMetal1", 1840.08, 1300.0], ["TopMetal1", 1840.08, 1400.0],
  ["TopMetal1", 1960.08, 100.0], ["TopMetal1", 1960.08, 200.0], ["TopMetal1", 1960.08, 300.0], ["TopMetal1", 1960.08, 400.0], ["TopMetal1", 1960.08, 500.0], ["TopMetal1", 1960.08, 600.0], ["TopMetal1", 1960.08, 700.0], ["TopMetal1", 1960.08, 800.0], ["TopMetal1", 1960.08, 900.0], ["TopMetal1", 1960.08, 1000.0], ["TopMetal1", 1960.08, 1100.0], ["TopMetal1", 1960.08, 1200.0], ["TopMetal1", 1960.08, 1300.0], ["TopMetal1", 1960.08, 1400.0],
]


# Against A's routed database. Logic, ports and the order of the pins along each edge are kept. The rest is
# not, because B is laid out again on a narrower outline:
# - netlist: A's buffers come off, and B's repairs add and size buffers for B's own wires;
# - clock_tree: the tree is built again for B's placement;
# - placement and base_layers: every standard cell is placed again, and fill follows;
# - pins: the east pins move with the east edge, keeping their offsets along it;
# - outline: the east strip comes off the die and the core.
[frozen]
start = "build/xru/final.def"
keep = ["logic", "ports", "pin_order"]
reason = "stepping B takes a full-height strip off the east edge, so the standard cells, clock tree, repairs and routing are redone on the narrower outline and the east pins move with the edge; the netlist's logic, its ports and the order of the pins on each edge stay as in stepping A"

# Stepping B's die is A's with 281.76 um (587 sites) taken off the east edge, which leaves 2,077.36 by
# 1,484.20 um. The strip's width is derived in flow/settings_b.tcl so that the placed design measures 48%
# utilization on it.
[[goal]]
figure = "die_area_um2"
max = 3083218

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

# A's routed netlist already holds the chains, so the equivalence with it compares scan too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "stepping A swaps in the scan flops after its floorplan and stitches the chains after global placement; B keeps A's chains"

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
