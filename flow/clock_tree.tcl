# Clock tree

source flow/settings.tcl
source flow/stage.tcl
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
clock_tree_synthesis -max_skew $clock_skew_limit

# Unit gates ahead of their delay buffers
# The tree builder balances a unit gate with a short branch below it by a chain of single-load buffers right
# above the gate, which leaves the gate late in the tree. Each such chain is moved below its gate, so the gate
# hangs from the branch above and its registers keep their arrival. The chain goes in reverse order, so the
# gate drives the smallest of the buffers.
set block [ord::get_db_block]
set chain_reach [expr {$unit_gate_chain_reach * [$block getDbUnitsPerMicron]}]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set name [$gate getName]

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

  set chain {}
  set net [[$gate findITerm CLK] getNet]
  lassign [$gate getLocation] x y
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set buffer [[$net getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ni $cts_buffers} break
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
  puts "Unit gate $name: [llength $chain] delay buffers moved below it"
}

connect_supplies
detailed_placement

save_stage clock_tree
