# Trunk of clk on a routed design against the plan that its own floorplan gives, at one corner

source flow/settings.tcl
source flow/stage.tcl
source flow/clock_trunk.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "CHECK_CORNER is $corner, not slow or fast" }
}
foreach lib $libs { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $func_sdc}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$parasitics} { read_spef $::env(CHECK_SPEF) }
puts "Trunk check at the $corner corner on $::env(CHECK_DEF)"
if {$parasitics} {
  puts "parasitics from $::env(CHECK_SPEF)"
} else {
  puts "note: no parasitics, wires count as ideal"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }
proc finish {} {
  if {[llength $::faults]} {
    puts "Trunk check: [llength $::faults] faults"
    exit 1
  }
  puts "Trunk check: all targets met"
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc net_of {iterm} { expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]} }
proc loads {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc is_diode {inst} { expr {[[$inst getMaster] getName] eq [lindex $::antenna_diode 0]} }

# Latest rise arrival at a pin, or "" where the timer has none
proc arrival {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || [string match *INF $value]} { return "" }
  return $value
}
proc ns {value} { if {$value eq ""} { return - } else { format %.3f $value } }

# Plan from this layout's floorplan, with a tap wherever the layout has one
set regions [trunk_regions]
set tap_regions {}
foreach {region kind box macros} $regions {
  if {[$block findInst [trunk_tap_buffer_name $region]] ne "NULL"} { lappend tap_regions $region }
}
if {[catch {trunk_layout $tap_regions} layout]} {
  fault "no plan from this floorplan: $layout"
  finish
}

# Planned nets of each trunk cell
set port_net [[$block findBTerm $trunk_clock] getNet]
set port_net_name [expr {$port_net eq "NULL" ? "-" : [$port_net getName]}]
set planned {}
foreach line $layout {
  lassign $line name master region x y orient
  if {$region eq "root"} {
    dict set planned $name [list $port_net_name $trunk_net]
  } elseif {$region eq "spine"} {
    dict set planned $name [list $trunk_net $trunk_spine_net]
  } elseif {$name eq [trunk_tap_buffer_name $region]} {
    dict set planned $name [list [trunk_branch_net $region] [trunk_tap_net $region]]
  } else {
    dict set planned $name [list [expr {$region in $trunk_spine_regions ? $trunk_spine_net : $trunk_net}] [trunk_branch_net $region]]
  }
}

# Trunk cells against the plan
puts [format "%-22s %-14s %-20s %-6s %-22s %-22s %s" cell master "place (um)" orient input output "arrival (ns)"]
foreach line $layout {
  lassign $line name master region x y orient
  lassign [dict get $planned $name] input output
  set planned_place [format "(%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts [format "%-22s %-14s %-20s %-6s %-22s %-22s %s" $name missing - - - - -]
    fault "$name is missing, planned $master at $planned_place um $orient"
    continue
  }
  lassign [$inst getLocation] cx cy
  set place [format "(%.2f, %.2f)" [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  set inst_master [[$inst getMaster] getName]
  set inst_orient [$inst getOrient]
  set in_pin [$inst findITerm A]
  set out_pin [$inst findITerm X]
  set inst_input [net_of $in_pin]
  set inst_output [net_of $out_pin]
  set out_arrival [expr {$out_pin eq "NULL" ? "" : [arrival $out_pin]}]
  puts [format "%-22s %-14s %-20s %-6s %-22s %-22s %s" $name $inst_master $place $inst_orient $inst_input $inst_output [ns $out_arrival]]
  if {$inst_master ne $master} { fault "$name is $inst_master, planned $master (resized)" }
  if {$cx != $x || $cy != $y || $inst_orient ne $orient} {
    fault "$name at $place um $inst_orient, planned $planned_place um $orient (moved)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { fault "$name is [$inst getPlacementStatus], not fixed" }
  if {$inst_input ne $input} { fault "$name input on $inst_input, planned $input" }
  if {$inst_output ne $output} { fault "$name output on $inst_output, planned $output" }
}
set names [lmap line $layout { lindex $line 0 }]
foreach inst [$block getInsts] {
  if {[is_trunk $inst] && [$inst getName] ni $names} { fault "[$inst getName] is a trunk cell outside the plan" }
}

# A trunk net with the name of an instance loses its internal nodes when parasitics are read, because a
# node such as clktap_north:1 is taken for a pin of an instance clktap_north. Its loads then time early.
if {$parasitics} {
  set trunk_nets [concat {*}[dict values $planned]]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend trunk_nets [net_of [$inst findITerm X]] }
  }
  foreach name [lsort -unique $trunk_nets] {
    if {[$block findNet $name] ne "NULL" && [$block findInst $name] ne "NULL"} {
      fault "net $name has the name of an instance, so its parasitics are read without their internal nodes"
    }
  }
}

# Port, trunk and spine nets: the planned buffers alone, and antenna diodes
foreach name [list $port_net_name $trunk_net $trunk_spine_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set expected [dict keys [dict filter $planned script {cell nets} { expr {[lindex $nets 0] eq $name} }]]
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[is_diode $inst] || ([$inst getName] in $expected && [[$load getMTerm] getName] eq "A")} continue
    fault "$name drives [pin_name $load], which is no planned trunk buffer"
  }
}

# Branch nets: an SRAM region's drives its SRAM clock pins alone, a register region's no SRAM and no other
# trunk cell than its own tap
foreach {region kind box macros} $regions {
  set branch [trunk_branch_net $region]
  set net [$block findNet $branch]
  if {$net eq "NULL"} continue
  if {$kind eq "srams"} {
    set pins [lmap iterm [trunk_sram_pins $macros] { pin_name $iterm }]
    set on_net {}
    foreach load [loads $net] {
      if {[is_diode [$load getInst]]} continue
      lappend on_net [pin_name $load]
      if {[pin_name $load] ni $pins} { fault "$branch drives [pin_name $load], which is no clock pin of its SRAMs" }
    }
    foreach pin $pins {
      if {$pin ni $on_net} { fault "$branch does not drive $pin" }
    }
    continue
  }
  set nets [list $branch $net]
  set tap [$block findNet [trunk_tap_net $region]]
  if {$tap ne "NULL"} { lappend nets [trunk_tap_net $region] $tap }
  foreach {name net} $nets {
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} { fault "$name drives the SRAM pin [pin_name $load]" }
      if {[is_trunk $inst] && !($name eq $branch && [$inst getName] eq [trunk_tap_buffer_name $region])} {
        fault "$name drives the trunk cell [pin_name $load]"
      }
    }
  }
}

# Registers by instance name, flop or latch
set registers {}
foreach cell [all_registers -level_sensitive -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] latch }
foreach cell [all_registers -edge_triggered -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] flop }

# Clock pins of the flops and the clock gates below some nets, through buffers and gates. The walk passes
# only the trunk cells named in through (* for all), so each region keeps to its own branch and tap.
proc clock_walk {nets through} {
  set flops {}
  set gates {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [loads $net] {
      set inst [$load getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock] || [is_diode $inst] || ([is_trunk $inst] && $through ne "*" && $name ni $through)} continue
      if {[dict exists $::registers $name]} {
        if {[dict get $::registers $name] eq "flop"} { lappend flops $load }
        continue
      }
      if {[$master getName] eq $::clock_gate_cell} {
        lappend gates $inst
        lappend nets [[$inst findITerm GCLK] getNet]
        continue
      }
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $outputs] == 1} { lappend nets [[lindex $outputs 0] getNet] }
    }
  }
  list $flops $gates
}

# Skew between register regions: the mean arrival at the flops below each branch
puts [format "%-10s %6s %9s %9s %9s" region flops "min (ns)" "mean (ns)" "max (ns)"]
set means {}
set total 0.0
set counted 0
foreach {region kind box macros} $regions {
  if {$kind ne "registers"} continue
  set sum 0.0
  set count 0
  set earliest ""
  set latest ""
  set unknown {}
  set branch [$block findNet [trunk_branch_net $region]]
  foreach pin [lindex [clock_walk [list $branch] [list [trunk_tap_buffer_name $region]]] 0] {
    set value [arrival $pin]
    if {$value eq ""} { lappend unknown [pin_name $pin]; continue }
    set sum [expr {$sum + $value}]
    incr count
    set earliest [expr {$earliest eq "" ? $value : min($earliest, $value)}]
    set latest [expr {$latest eq "" ? $value : max($latest, $value)}]
  }
  if {[llength $unknown]} { fault "[llength $unknown] flops below $region have no arrival, for example [lindex $unknown 0]" }
  if {$count == 0} {
    puts [format "%-10s %6d %9s %9s %9s" $region 0 - - -]
    fault "no flop below the $region branch"
    continue
  }
  dict set means $region [expr {$sum / $count}]
  set total [expr {$total + $sum}]
  incr counted $count
  puts [format "%-10s %6d %9.3f %9.3f %9.3f" $region $count $earliest [dict get $means $region] $latest]
}
if {[dict size $means]} {
  set spread [lsort -real [dict values $means]]
  set skew [expr {[lindex $spread end] - [lindex $spread 0]}]
  set text [format "skew between regions %.3f ns over %d regions, limit %.2f ns" $skew [dict size $means] $trunk_region_skew_limit]
  if {$skew > $trunk_region_skew_limit} { fault $text } else { pass $text }
}

# SRAM clock pins ahead of the registers' mean arrival
if {!$counted} {
  fault "no register arrival for the SRAM clock pins to lead"
} else {
  set register_mean [expr {$total / $counted}]
  puts [format "mean register arrival %.3f ns over %d flops" $register_mean $counted]
  puts [format "%-52s %-12s %12s %9s" "SRAM clock pin" region "arrival (ns)" "lead (ns)"]
  foreach {region kind box macros} $regions {
    if {$kind ne "srams"} continue
    foreach iterm [trunk_sram_pins $macros] {
      set value [arrival $iterm]
      if {$value eq ""} {
        puts [format "%-52s %-12s %12s %9s" [pin_name $iterm] $region - -]
        fault "[pin_name $iterm] has no arrival"
        continue
      }
      set lead [expr {$register_mean - $value}]
      puts [format "%-52s %-12s %12.3f %9.3f" [pin_name $iterm] $region $value $lead]
      if {$lead < $trunk_sram_lead} {
        fault [format "%s leads the registers by %.3f ns, at least %.2f ns planned" [pin_name $iterm] $lead $trunk_sram_lead]
      }
    }
  }
}

# SRAM clock pins against their own capturing registers: the flops whose data input the read data of the
# pin's port reaches through logic alone. The read path has only the SRAM clock's lead on that flop's clock
# for its wire, so the pin must arrive no later than the earliest of them. A port whose read data drives
# nothing, such as the log SRAM's write port, has no capturing registers.
proc capturing_flops {iterm} {
  set inst [$iterm getInst]
  set port [string range [[$iterm getMTerm] getName] 0 end-3]
  set outputs [get_pins -quiet "[$inst getName]/${port}DOUT*"]
  set loaded 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [string match "${port}DOUT*" [[$output getMTerm] getName]] && [$output getNet] ne "NULL"} {
      if {[llength [loads [$output getNet]]]} { set loaded 1 }
    }
  }
  set flops {}
  if {$outputs ne ""} {
    foreach pin [sta::get_fanout -from $outputs -flat -endpoints_only] {
      set load [sta::sta_to_db_pin $pin]
      if {$load eq "NULL" || $load eq ""} continue
      set name [[$load getInst] getName]
      if {[dict exists $::registers $name] && [dict get $::registers $name] eq "flop"} { dict set flops $name [$load getInst] }
    }
  }
  list $loaded [dict values $flops]
}

puts [format "%-52s %9s %13s %13s %14s" "SRAM clock pin" registers "earliest (ns)" "own lead (ns)" "mean lead (ns)"]
foreach {region kind box macros} $regions {
  if {$kind ne "srams"} continue
  foreach iterm [trunk_sram_pins $macros] {
    set value [arrival $iterm]
    lassign [capturing_flops $iterm] loaded flops
    set earliest ""
    set unknown {}
    foreach flop $flops {
      set register_arrival [arrival [$flop findITerm CLK]]
      if {$register_arrival eq ""} { lappend unknown [$flop getName]; continue }
      set earliest [expr {$earliest eq "" ? $register_arrival : min($earliest, $register_arrival)}]
    }
    set own_lead [expr {$value eq "" || $earliest eq "" ? "" : $earliest - $value}]
    set mean_lead [expr {$value eq "" || !$counted ? "" : $register_mean - $value}]
    puts [format "%-52s %9d %13s %13s %14s" [pin_name $iterm] [llength $flops] [ns $earliest] [ns $own_lead] [ns $mean_lead]]
    if {[llength $unknown]} { fault "[llength $unknown] registers of [pin_name $iterm] have no clock arrival, for example [lindex $unknown 0]" }
    if {![llength $flops]} {
      if {$loaded} { fault "the read data of [pin_name $iterm] reaches no flop" }
      continue
    }
    if {$own_lead eq ""} continue
    if {$own_lead < 0} {
      fault [format "%s arrives %.3f ns after the earliest of its %d capturing registers" [pin_name $iterm] [expr {-$own_lead}] [llength $flops]]
    }
  }
}

# Unit gates of clk, for the record: the clock check holds their arrival
set branch_regions {}
foreach {region kind box macros} $regions { dict set branch_regions [trunk_branch_net $region] $region }
puts [format "%-48s %-22s %s" "unit gate" region "arrival (ns)"]
if {$port_net ne "NULL"} {
  set gates {}
  foreach gate [lindex [clock_walk [list $port_net] *] 1] { dict set gates [$gate getName] $gate }
  foreach name [lsort [dict keys $gates]] {
    set gate [dict get $gates $name]
    if {![trunk_is_unit_gate $gate]} continue
    set clock_pin [$gate findITerm CLK]
    set net [net_of $clock_pin]
    if {[dict exists $branch_regions $net]} {
      set where [dict get $branch_regions $net]
    } elseif {$net in [list $port_net_name $trunk_net $trunk_spine_net]} {
      set where "on $net"
    } else {
      set where "below the tap/tree"
    }
    puts [format "%-48s %-22s %s" $name $where [ns [arrival $clock_pin]]]
  }
}

finish
