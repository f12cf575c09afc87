# Clock tree

source flow/settings.tcl
source flow/stage.tcl
source flow/clock_trunk.tcl
set_thread_count $threads
read_kit_corners
read_db $build_dir/detail_place.odb
read_sdc $func_sdc
source $wire_rc
estimate_parasitics -placement

# Port buffers
# Every switching port gets a buffer of its own, so the outside load and driver are isolated from the logic.
buffer_ports -inputs -outputs
detailed_placement

# A port whose net already had a single buffer from the placement repairs gets none here, and a later
# timing repair may take that buffer out again, which leaves the port on logic. The port nets are kept as
# they are from here on, so each port stays on its buffer.
# Supply nets stay free, since fill and late cells still join them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk log_clk}} continue
  set_dont_touch [[$bterm getNet] getName]
}

# Trees for clk and log_clk
set_cts_config -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis {*}[clock_skew_options $clock_skew_limit]

# Trunk of clk, by plan (flow/clock_trunk.tcl)
# The tree builder's trees below the gates stay. Its levels above clk's gates come off, the trunk takes their
# sinks by region, and the tree builder builds again on the regions' tap and branch nets alone: given a list
# of nets, it builds on those and leaves every other net as it is, the trunk and the trees below the gates
# too. It balances the new levels against the latency below each gate.
set block [ord::get_db_block]
puts "Clock trunk: [trunk_strip_top] buffers above clk's gates taken out"
set trunk_build_nets [build_trunk]
clock_tree_synthesis -clk_nets $trunk_build_nets {*}[clock_skew_options $clock_skew_limit]
puts "Clock trunk: [trunk_fold_roots $trunk_build_nets] of the tree builder's roots below the trunk taken out"

# Clock gates ahead of their delay buffers
# The steps from here on work below the trunk and leave its cells alone.
# The tree builder balances a gate with a short branch below it by a chain of single-load buffers right above
# the gate. The chain runs while the gate is closed, in idle too, and a unit gate is left late in the tree.
# Each such chain is moved below its gate, so the gate hangs from the branch above and its registers keep
# their arrival. The chain goes in reverse order, so the gate drives the smallest of the buffers.
set block [ord::get_db_block]
set chain_reach [expr {$gate_chain_reach * [$block getDbUnitsPerMicron]}]
set spare_gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  if {[is_spare $gate]} { incr spare_gates; continue }
  set name [$gate getName]

  set chain {}
  set net [[$gate findITerm CLK] getNet]
  lassign [$gate getLocation] x y
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set buffer [[$net getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ni $cts_buffers || [is_trunk $buffer]} break
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > $chain_reach} break
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  if {![llength $chain]} continue

  set nets [lmap buffer $chain { [[$buffer findITerm X] getNet] getName }]
  set above [[[[lindex $chain end] findITerm A] getNet] getName]
  set below [[[$gate findITerm GCLK] getNet] getName]
  foreach pin {CLK GCLK} { disconnect_pin [[[$gate findITerm $pin] getNet] getName] $name/$pin }
  foreach buffer $chain {
    foreach pin {A X} { disconnect_pin [[[$buffer findITerm $pin] getNet] getName] [$buffer getName]/$pin }
  }
  connect_pin $above $name/CLK
  connect_pin [lindex $nets 0] $name/GCLK
  foreach buffer $chain input $nets output [concat [lrange $nets 1 end] [list $below]] {
    connect_pin $input [$buffer getName]/A
    connect_pin $output [$buffer getName]/X
  }
  puts "Clock gate $name: [llength $chain] delay buffers moved below it"
}
puts "Clock gates: $spare_gates spare gates ($spare_pattern) have no clock and are left alone"

# SRAM and synchronizer clocks without delay buffers
# The tree builder delays the clocks of SRAMs and of the synchronizers' leaf buffers to the registers' arrival
# by chains of single-load buffers, which run in idle. The chains are taken out. An earlier SRAM clock gives
# the read data more time into the registers, which is the SRAMs' binding path, and takes as much from address
# and data, which have time to spare. A synchronizer's first stage samples another clock's signal, and its
# second stage gains time by launching early.
proc remove_delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::cts_buffers || [is_trunk [$driver getInst]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $chain]} { return 0 }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  disconnect_pin [[$iterm getNet] getName] $name
  connect_pin [$net getName] $name
  foreach buffer $chain {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "$name: [llength $chain] delay buffers removed"
  return [llength $chain]
}

set early_pins {}
set spare_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_spare $inst]} {
    if {[$master getName] in $cts_buffers} { incr spare_buffers }
    continue
  }
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} { lappend early_pins $iterm }
    }
    continue
  }
  if {[$master getName] ni $cts_buffers || [is_trunk $inst]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]} }]
  if {![llength $loads]} continue
  set others [lmap load $loads {
    expr {[llength [lmap pattern $synchronizer_patterns { expr {[string match $pattern $load] ? 1 : [continue]} }]] ? [continue] : $load}
  }]
  if {![llength $others]} { lappend early_pins [$inst findITerm A] }
}
set removed 0
foreach iterm $early_pins { incr removed [remove_delay_chain $iterm] }
puts "SRAM and synchronizer clocks: $removed delay buffers removed"
puts "Tree buffers: $spare_buffers spare buffers ($spare_pattern) are on no clock and are left alone"

# Leaf buffers
# The tree builder drives each cluster of registers with a buffer sized for the branch above it, mostly
# sg13g2_buf_8 and sg13g2_buf_16, whose own switching is most of the tree's power. A leaf buffer that drives
# registers alone is swapped for the leaf size, which still meets the clock slew limit at a fanout of 8.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set resized 0
foreach buffer [$block getInsts] {
  if {[[$buffer getMaster] getName] ni $cts_buffers || [[$buffer getMaster] getName] eq $clock_leaf_buffer} continue
  if {[is_spare $buffer] || [is_trunk $buffer]} continue
  set output [[$buffer findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set leaf 1
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [$master getName] eq $clock_gate_cell || [$master getName] in $cts_buffers} { set leaf 0 }
  }
  if {!$leaf} continue
  $buffer swapMaster $leaf_master
  incr resized
}
puts "Leaf buffers: $resized swapped for $clock_leaf_buffer"

# Oversized buffers
# The tree builder also leaves sg13g2_buf_8 and sg13g2_buf_16 on short nets, such as single loads in delay
# chains, where a smaller size is almost as fast and takes a fraction of the power. Each buffer above the
# leaves goes to the smallest size whose delay at its load is within the tolerance of the present one, from
# straight-line fits to the slow corner's tables.
estimate_parasitics -placement
set resized 0
foreach buffer [$block getInsts] {
  set size [[$buffer getMaster] getName]
  if {$size ni $cts_buffers || $size eq $clock_leaf_buffer || [is_spare $buffer] || [is_trunk $buffer]} continue
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0} continue
  set load [get_property [get_nets [$output getName]] capacitance]
  lassign [dict get $clock_buffer_delay $size] intrinsic slope
  set delay [expr {$intrinsic + $slope * $load}]
  foreach smaller $cts_buffers {
    if {$smaller eq $size} break
    lassign [dict get $clock_buffer_delay $smaller] intrinsic slope
    if {$intrinsic + $slope * $load <= $delay + $clock_resize_tolerance} {
      $buffer swapMaster [[ord::get_db] findMaster $smaller]
      incr resized
      break
    }
  }
}
puts "Oversized buffers: $resized made smaller"

# Unit gates still late
# A unit far from the clock port with a short tree of its own (the expander, in the seed channel) can still
# have its gate hung low in the tree, later than half the insertion delay. Such a gate is hung one level
# up, from the net that feeds its driver, and a copy of that driver goes below the gate, so the gate's
# registers keep their arrival. The tree builder places gates beside their registers, so moving the gate
# before the tree does not help.
estimate_parasitics -placement
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [expr {[[[$driver getInst] getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set latest [dict create]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set latest $port 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { dict set latest $port [expr {max([dict get $latest $port], $arrival)}] }
  }
}
set moved 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [is_spare $gate]} continue
  set name [$gate getName]
  set port [clock_port [$gate findITerm CLK]]
  if {![dict exists $latest $port]} continue
  set insertion [dict get $latest $port]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival <= $insertion / 2} continue

  set unit 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] && !$unit} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {$master eq $clock_gate_cell} { set unit 1 }
      if {$master in $cts_buffers} { lappend nets [[[$load getInst] findITerm X] getNet] }
    }
  }
  if {!$unit} continue

  set clock_net [[$gate findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} continue
  if {[is_trunk [$driver getInst]]} {
    # A unit gate on its branch net is where the plan puts it; hanging it higher would put it on the trunk.
    puts [format "Unit gate %s at %.3f ns of %.3f: on its branch net %s, left there" $name $arrival $insertion [$clock_net getName]]
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]

  # Names are new even in a netlist that carries a stepping's earlier tree.
  set suffix 0
  while {[$block findInst clkbuf_unit_$suffix] ne "NULL" || [$block findNet ${name}_unit_clock$suffix] ne "NULL"} {
    incr suffix
  }
  set buffer_name clkbuf_unit_$suffix
  set below_name ${name}_unit_clock$suffix
  make_instance $buffer_name [get_lib_cells */[[[$driver getInst] getMaster] getName]]
  make_net $below_name
  set gated [[[$gate findITerm GCLK] getNet] getName]
  disconnect_pin [$clock_net getName] $name/CLK
  connect_pin [$upper getName] $name/CLK
  disconnect_pin $gated $name/GCLK
  connect_pin $below_name $name/GCLK
  connect_pin $below_name $buffer_name/A
  connect_pin $gated $buffer_name/X
  [$block findNet $below_name] setSigType CLOCK
  lassign [$gate getLocation] x y
  [$block findInst $buffer_name] setLocation $x $y
  [$block findInst $buffer_name] setPlacementStatus PLACED
  incr moved
  puts [format "Unit gate %s at %.3f ns of %.3f: hung from %s, with %s below it" \
    $name $arrival $insertion [$upper getName] $buffer_name]
}

# The trunk is kept from here on: later repairs neither size nor buffer its cells and nets.
set trunk_nets [list $trunk_clock]
foreach inst [$block getInsts] {
  if {![is_trunk $inst]} continue
  set_dont_touch [$inst getName]
  lappend trunk_nets [[[$inst findITerm X] getNet] getName]
}
foreach net [lsort -unique $trunk_nets] { set_dont_touch $net }
puts "Clock trunk: [llength [lsort -unique $trunk_nets]] nets and their buffers kept from here on"

connect_supplies
detailed_placement

save_stage clock_tree
