# Power of every instance in the full-load and idle windows, and the clock network's connections, for
# scripts/power_split.py to group by unit, register group and clock branch

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(CHECK_SPEF)

set out [open $::env(SPLIT_TABLE) w]
puts $out "spare\t$spare_pattern"

# Clock network from each clock port, through buffers, inverters and clock gates
set block [ord::get_db_block]
set todo {}
foreach port {clk log_clk} {
  set bterm [$block findBTerm $port]
  lappend todo [$bterm getNet]
}
set seen {}
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  set driver "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    puts $out "load\t$driver\t[$net getName]\t[$inst getName]\t$master\t$pin\t$arrival"
    set passes [expr {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate|clkbuf|clkinv)} $master] && $pin in {A CLK}}]
    if {$passes} {
      foreach out_term [$inst getITerms] {
        if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
          lappend todo [$out_term getNet]
        }
      }
    }
  }
}

# Power of every instance in each window
set scene [sta::cmd_scene]
foreach window {full idle} vcd [list $::env(FULL_VCD) $::env(IDLE_VCD)] {
  read_vcd -scope $::env(VCD_SCOPE) $vcd
  report_power
  foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { continue }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $out "power\t$window\t[get_full_name $inst]\t[$cell name]\t$internal\t$switching\t$leakage"
  }
}
close $out
puts "wrote $::env(SPLIT_TABLE)"
