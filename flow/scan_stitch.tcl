# Scan stitching by placement

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

# Clock domain of a clock pin: the port behind its clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

# The cell behind a net's buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [driver_inst $net]
    if {$inst eq ""} { return "" }
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} { return $inst }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_prefix* [[$inst getMaster] getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} { error "Scan stitch: no clock port found for [$inst getName]" }
  set domain_of([$inst getName]) $domain
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}

# A synchronizer's first stage takes its data from another domain or from a constant; no chain may end on one.
foreach entry $flops {
  lassign $entry inst domain
  set source [data_source [[$inst findITerm D] getNet]]
  set first_stage([$inst getName]) 0
  if {$source eq ""} continue
  set source_master [[$source getMaster] getName]
  if {$source_master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    set first_stage([$inst getName]) 1
  } elseif {[info exists domain_of([$source getName])] && $domain_of([$source getName]) ne $domain} {
    set first_stage([$inst getName]) 1
  }
}

# Order: domain by domain, the largest last so that the chains end on it, each in a serpentine over horizontal bands
set die [$block getDieArea]
set band_height [expr {([$die yMax] - [$die yMin]) / double($scan_chains)}]
foreach entry $flops { incr domain_size([lindex $entry 1]) }
set domains [lsort -integer -index 1 [lsort -index 0 [lmap domain [array names domain_size] { list $domain $domain_size($domain) }]]]
set ordered {}
foreach domain [lmap item $domains { lindex $item 0 }] {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst flop_domain x y
    if {$flop_domain ne $domain} continue
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
}

# Cut into chains of equal length, and move a first stage off each chain's end
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set from [expr {$chain * $total / $scan_chains}]
  set to [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $ordered $from $to]
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && $first_stage([[lindex $members $index] getName])} {incr index -1} {}
  if {$index < 0} { error "Scan stitch: chain $chain holds only synchronizer first stages" }
  if {$index != $last} {
    set member [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $member]
  }
  lappend chains $members
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster [lindex $tie_high 0]]
set latches 0
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous ""
  set crossings 0
  foreach inst $members {
    if {$previous eq ""} {
      set data [port_net "$scan_in_port\[$chain\]"]
    } else {
      set data [output_net $previous Q]
      if {$domain_of([$previous getName]) ne $domain_of([$inst getName])} {
        # A latch open while the launching clock is low holds the bit across the skew between the domains.
        set name "scan_lockup_${chain}_$crossings"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm [lindex $tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[$inst getLocation]
          $cell setPlacementStatus PLACED
        }
        set data $latch_net
        incr crossings
        incr latches
      }
    }
    [$inst findITerm SCD] connect $data
    set previous $inst
  }

  # The scan output was tied low until now.
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} { $port disconnect }
  $port connect [output_net $previous Q]
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [driver_inst $old]
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  lappend report [format "%2d %5d %d %s %s" $chain [llength $members] $crossings \
    [[lindex $members 0] getName] [$previous getName]]
}

set lengths [lmap members $chains { llength $members }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $scan_balance)} { error "Scan stitch: chains of $shortest to $longest flops are not balanced" }
set out [open $build_dir/scan_chains.txt w]
puts $out "chain flops lockups first last"
puts $out [join $report \n]
close $out
set first_stages [llength [lsearch -all [lmap {name value} [array get first_stage] { set value }] 1]]
puts "Scan stitch: $total flops in $scan_chains chains of $shortest to $longest, $latches lockup latches, $first_stages synchronizer first stages kept off chain ends"

connect_supplies
check_flow_faults scan_stitch
save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
