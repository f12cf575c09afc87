# Metal-only ECO, last step: checks on the spliced layout, and the final database

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
read_kit_corners
read_def $build_dir/eco_spliced.def
set block [ord::get_db_block]
set report_file $build_dir/metal_eco.rpt
set report [open $report_file w]
set faults {}

# Do-not-touch marks of the base, less those on what the patch and the antenna repair reconnected
set diodes {}
set file [open $build_dir/eco_diodes.tsv]
foreach line [lrange [split [read $file] \n] 2 end] {
  if {$line ne ""} { dict set diodes [lindex [split $line \t] 0] 1 }
}
close $file
set file [open $build_dir/eco_dont_touch.tsv]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] kind name
  if {$kind eq "cell" && [dict exists $diodes $name]} continue
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "do-not-touch $kind $name is not in the spliced design" }
  $object setDoNotTouch 1
}
close $file

# Rerouted nets
set touched {}
set file [open $build_dir/eco_nets.tsv]
foreach line [lrange [split [read $file] \n] 2 end] {
  if {$line eq ""} continue
  lassign [split $line \t] name type change
  dict set touched $name [list $type $change]
}
close $file
puts $report "Metal-only ECO of [file tail $::env(ECO_BASE)] by [file tail $::env(ECO_PATCH)]"
puts $report ""
puts $report "Rerouted nets: [dict size $touched]"
puts $report [format "%-50s %-7s %-7s %5s %10s" net type change pins length_um]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
dict for {name kind} $touched {
  lassign $kind type change
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  puts $report [format "%-50s %-7s %-7s %5d %10.2f" $name $type $change $pins $length]
  if {$pins > 1 && $wire eq "NULL"} { lappend faults "net $name is not routed" }
}
puts $report [format "%-50s %-7s %-7s %5s %10.2f" total "" "" "" $total]
puts $report ""

# Rules, antennas and opens on the whole layout
set drc_report $build_dir/final.drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts $report "Router DRC violations: $violations"
if {$violations} { lappend faults "$violations DRC violations ($drc_report)" }

set antennas [check_antennas -report_file $build_dir/final.antenna.rpt]
set repair [expr {[dict size $diodes] ? "[dict size $diodes] diodes of the pool ([dict keys $diodes])" : "none needed"}]
puts $report "Antenna violations: $antennas, repair by pool diodes: $repair"
if {$antennas} { lappend faults "$antennas antenna violations" }
set opens [check_wiring]
puts $report "Wiring faults (opens, dead ends, rings): $opens"
if {$opens} { lappend faults "$opens wiring faults" }

if {[llength $faults]} {
  close $report
  foreach fault $faults { puts "Fault: $fault" }
  error "metal ECO: [llength $faults] faults"
}

# Extraction drops the router's patches, so the database and DEF are written ahead of it.
save_stage final

# Timing on extracted wires, for the record
set ::clock_tree_built 1
read_sdc $func_sdc
source $wire_rc
extract_parasitics {*}$extraction_options -ext_model_file $extraction_rules
report_stage_timing metal_eco
foreach corner {slow fast} {
  puts $report [format "Timing at the %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $report
