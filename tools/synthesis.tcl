# Synthesis at the slow corner, driven by variables that the Makefile exports

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "synthesis: $name is not set" }
  return [string trim $::env($name)]
}

set top [setting DESIGN]
set out [setting SYNTH_DIR]
file mkdir $out

set_thread_count [setting THREADS]

# Libraries, slow corner, macros last
read_liberty -dont_use [setting DONT_USE] {*}[setting STDCELL_LIB] {*}[setting MACRO_LIBS]
read_lef [setting TECH_LEF]

read_rtl -top $top -ignore_assertions {*}[setting LAYOUT_RTL]

# Registers and cells as written
# signoff pairs registers by name with the RTL, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc -read_dir [setting SDC_INCLUDE_DIR] [setting FUNC_SDC]

# Always-enabled clock gates would otherwise be removed.
set gates [get_cells -quiet -hierarchical -filter "ref_name == [setting CLOCK_GATE_CELL]"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record -flat $out/registers.tsv

# Cell count with and without buffers
set file [open $out/cells.rpt]
set cells 0
set buffers 0
set macros 0
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} continue
  incr cells $count
  if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
  if {[string match RM_* $cell]} { incr macros $count }
}
close $file
set file [open $out/counts.rpt w]
puts $file "cells $cells"
puts $file "buffers $buffers"
puts $file "cells_without_buffers [expr {$cells - $buffers}]"
puts $file "macros $macros"
close $file
write_netlist -flat $out/$top.v
