# Idle standard-cell power against full load, on the routed netlist with its parasitics

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  puts "note: no parasitics, wires count as ideal"
}

set idle_limit 0.15
set least_annotated 0.95

# Standard-cell power in watts for the activity of one window: the total without macros and pads
proc cell_power {window vcd} {
  read_vcd -scope $::env(VCD_SCOPE) $vcd
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL $window: no activity annotation report"
    exit 1
  }
  set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  if {$share < $::least_annotated} {
    puts [format "FAIL %s: only %.1f%% of the pins have activity" $window [expr {100 * $share}]]
    exit 1
  }
  with_output_to_variable report { report_power }
  foreach group {Macro Pad Total} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value($group)]} {
      puts "FAIL $window: no $group line in the power report"
      exit 1
    }
  }
  puts $report

  # Spare cells are in the total, and their share is shown.
  set spares [get_cells -quiet $::spare_pattern]
  set spare_power 0.0
  foreach inst $spares {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    set spare_power [expr {$spare_power + $internal + $switching + $leakage}]
  }
  puts [format "note: %d spare cells (%s) draw %.4f mW at %s, counted in" [llength $spares] $::spare_pattern [expr {1e3 * $spare_power}] $window]
  return [expr {$value(Total) - $value(Macro) - $value(Pad)}]
}

set full [cell_power "full load" $::env(FULL_VCD)]
set idle [cell_power idle $::env(IDLE_VCD)]
set faults 0
set ratio [expr {$idle / $full}]
set text [format "idle standard-cell power %.3f mW is %.1f%% of full load (%.3f mW), limit %.0f%%" \
  [expr {1e3 * $idle}] [expr {100 * $ratio}] [expr {1e3 * $full}] [expr {100 * $idle_limit}]]
if {$ratio > $idle_limit} { puts "FAIL $text"; incr faults } else { puts "pass $text" }

# Absolute limits, where the settings give them
foreach {window power limit} [list "full-load" $full full_power_limit_mw idle $idle idle_power_limit_mw] {
  if {![info exists $limit]} continue
  set text [format "%s standard-cell power %.3f mW, limit %s mW" $window [expr {1e3 * $power}] [format %g [set $limit]]]
  if {1e3 * $power > [set $limit]} { puts "FAIL $text"; incr faults } else { puts "pass $text" }
}

if {$faults} {
  puts "Power check: $faults [expr {$faults == 1 ? "fault" : "faults"}]"
  exit 1
}
puts "Power check: all targets met"
