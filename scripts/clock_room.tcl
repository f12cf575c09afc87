# Gated clock nets of clk at one corner, with their loads, drivers and arrivals

source flow/settings.tcl
source flow/clock_trunk.tcl
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} { error "Clock room: CHECK_CORNER is '$corner', not slow or fast" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm $trunk_clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "Clock room: no net on port $trunk_clock" }

proc connected {inst direction} {
  lmap pin [$inst getITerms] {
    expr {[$pin is${direction}Signal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
  }
}

# Walk down from the port
# Every net below a clock gate's GCLK counts as gated, through any number of buffers. Trunk buffers are
# walked through but their nets are never listed, and the spares are tied low, so no walk reaches them.
set pending [list [$port getNet] 0]
set seen {}
set rows {}
while {[llength $pending]} {
  set pending [lassign $pending net gated]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      set below [[$inst findITerm GCLK] getNet]
      if {[[$iterm getMTerm] getName] eq "CLK" && $below ne "NULL"} { lappend pending $below 1 }
      continue
    }
    set outputs [connected $inst Output]
    if {[llength [connected $inst Input]] == 1 && [llength $outputs] == 1} {
      lappend pending [[lindex $outputs 0] getNet] $gated
    }
  }
  set driver [$net getFirstOutput]
  if {!$gated || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_trunk $inst]} continue
  set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    error "Clock room: no arrival at [get_full_name $pin] on [$net getName]"
  }
  set box [$inst getBBox]
  lappend rows [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.4f" [$net getName] [$inst getName] [[$inst getMaster] getName] \
    $loads [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $arrival]
}
if {![llength $rows]} { error "Clock room: no gated clock net below $trunk_clock" }

set out [open $::env(OUT) w]
puts $out "# Gated clock nets of $trunk_clock at the $corner corner, [llength $rows] nets"
puts $out "# corner $corner"
puts $out "net\tdriver\tmaster\tloads\tx_um\ty_um\tarrival_ns"
puts $out [join [lsort $rows] \n]
close $out
puts "Clock room: [llength $rows] gated clock nets of $trunk_clock at the $corner corner"
