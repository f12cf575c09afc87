# Debrecen-XRU, 150 MHz grade on stepping B's outline
include = "signoff/xru_150.limits.toml"
design = "eco/design_150.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

# The grade's own synthesis of release 1.4's RTL at 6.66 ns
[files]
synth = "build/xru_150/synth/xru.v"
def = "build/xru_150/final.def"
gds = "build/xru_150/xru.gds"

# Scan shift runs at 50 MHz in both grades, so shift mode keeps its constraints.
[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "hand_off/xru_150/*.lef"
built = "build/xru_150/views/*.lef"

[[rebuilt]]
committed = "hand_off/xru_150/*.lib"
built = "build/xru_150/views/*.lib"

[[rebuilt]]
committed = "hand_off/xru_150/*.sdc"
built = "build/xru_150/views/*.sdc"

[[rebuilt]]
committed = "hand_off/xru_150/*_spares.tsv"
built = "build/xru_150/views/*_spares.tsv"

[[rebuilt]]
committed = "hand_off/xru_150/*_spare_clocks.tsv"
built = "build/xru_150/views/*_spare_clocks.tsv"

# Power on the workload run's full-load window at 6.66 ns, fed where the chip's TopMetal2 straps are assumed to
# cross the grade's TopMetal1 stripes, every 100 um. 'make grade-power-sources' prints these lines from the
# grade's final DEF.
[power]
mode = "func"
workload = "test=workload,period_ns=6.66"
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
