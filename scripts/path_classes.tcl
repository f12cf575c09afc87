# Worst setup path of each path class on one layout at the slow corner

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Clocks are propagated once the tree is in, that is once every clock port drives tree buffers alone.
# Before that they stay ideal and the port budgets count from the clock edge.
set tree_built 1
foreach port {clk log_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { set tree_built 0; continue }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {![llength $loads]} { set tree_built 0 }
  foreach inst $loads {
    if {[[$inst getMaster] getName] ni $cts_buffers} { set tree_built 0 }
  }
}
if {$tree_built} { set ::clock_tree_built 1 }
read_sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $func_sdc}]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  source $wire_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Path classes of $::env(CHECK_DEF)"
puts "clocks [expr {$tree_built ? "propagated" : "ideal"}], parasitics $parasitics"
puts "clk period [get_property [get_clocks clk] period] ns"

# Register cells whose names match a pattern
set register_names {}
foreach cell [all_registers -cells] { dict set register_names [get_full_name $cell] $cell }
proc registers {pattern} {
  dict values [dict filter $::register_names key $pattern]
}

# Row of a class: the worst of the paths that the options select, or a fault where there is none
set rows {}
set faults {}
proc path_class {name args} {
  set ends {}
  set matched 1
  foreach {option value} $args {
    if {$option in {-from -through -to} && ![llength $value]} { set matched 0 }
  }
  if {$matched} { set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args] }
  if {![llength $ends]} {
    lappend ::faults $name
    lappend ::rows [list $name - - "no path"]
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  lappend ::rows [list $name [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] [format %.3f [get_property $worst slack]]]
}

# Clock gate enables, spares aside
set gates {}
set gate_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell || [string match $spare_pattern [$inst getName]]} continue
  lappend gates [$inst getName]
  lappend gate_enables {*}[get_pins -quiet [$inst getName]/GATE]
}
path_class "gate enables" -to $gate_enables
set flag_enable [get_pins -quiet u_sequencer.u_flag_gate.u_cell/GATE]
path_class "flag gate enable" -to $flag_enable
path_class "flag gate from holding_valid" -from [registers {u_cmd.holding_valid$*}] -to $flag_enable
set timed 0
foreach pin $gate_enables {
  if {![catch {expr {[get_property $pin slack_max] < 1e6}} finite] && $finite} { incr timed }
}
puts "$timed of [llength $gates] clock gate enables timed, spares aside"

# Capture interface
path_class "cap feedthrough" -from [get_ports -quiet {cap_valid cap_first}] -to [get_ports -quiet cap_ready]
path_class "cap_valid to admission_open" -from [get_ports -quiet cap_valid] -to [registers {*admission_open*}]

# Extraction in the chain slices
path_class "s2_candidate to s3_index" -from [registers {g_slice\[*\].u_slice.s2_candidate\[*}] \
  -to [registers {g_slice\[*\].u_slice.s3_index\[*}]

# SRAMs: read data to registers, and data, address and enables on the write side. Their Liberty does not
# mark them as macros, so the layout's block masters pick them out.
set sram_names [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set srams [lmap name $sram_names { get_cells $name }]
set register_data [all_registers -data_pins]
proc sram_label {sram} {
  set parts [lmap part [split [get_full_name $sram] .] { expr {$part in {u_memory u_macro} ? [continue] : [regsub {^[ug]_} $part {}]} }]
  join $parts .
}
proc sram_pins {sram patterns} {
  set found {}
  foreach pin [get_pins -of_objects $sram] {
    foreach pattern $patterns {
      if {[string match $pattern [get_property $pin lib_pin_name]]} { lappend found $pin; break }
    }
  }
  return $found
}
foreach sram $srams {
  path_class "SRAM read [sram_label $sram]" -through [sram_pins $sram {A_DOUT* B_DOUT*}] -to $register_data
}
foreach sram $srams {
  path_class "SRAM write [sram_label $sram]" -to [sram_pins $sram {[AB]_DIN* [AB]_ADDR* [AB]_BM* [AB]_WEN [AB]_REN [AB]_MEN}]
}
if {![llength $srams]} {
  lappend faults "SRAM read" "SRAM write"
  lappend rows {"SRAM read" - - "no SRAM"} {"SRAM write" - - "no SRAM"}
}

# Whole design and each path group
path_class "worst overall"
# The timer's own groups for clock gating checks and unconstrained paths are empty here and stay out.
foreach group [lsort [sta::path_group_names]] {
  if {$group in {"gated clock" unconstrained}} continue
  path_class "group $group" -path_group [list $group]
}

set widths {0 0 0 0}
set header {class startpoint endpoint "slack (ns)"}
foreach row [concat [list $header] $rows] {
  set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
}
lassign $widths class_width start_width end_width slack_width
foreach row [concat [list $header] $rows] {
  lassign $row class start end slack
  puts [format "%-*s  %-*s  %-*s  %*s" $class_width $class $start_width $start $end_width $end $slack_width $slack]
}

if {[llength $faults]} {
  puts "Path classes: [llength $faults] without a path: [join [lsort -unique $faults] {, }]"
  exit 1
}
puts "Path classes: every class has a path"
