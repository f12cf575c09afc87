# Scan swap

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_stage power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net $scan_enable_port]

# The masters differ in their pins, so each flop is made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $flop_pattern [$master getName]]} continue
  set twin [$db findMaster [string map [list sg13g2_dfrbpq_ $scan_flop_prefix] [$master getName]]]
  if {$twin eq "NULL"} { error "Scan swap: [$master getName] has no scan twin" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# Scan data pins stay open until the chains are stitched after placement.
connect_supplies

save_stage scan_swap
