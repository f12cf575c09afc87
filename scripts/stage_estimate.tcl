# Netlist of one stage's database for simulation, without fill and decap cells, and the router's parasitic
# estimate of its wires as SPEF

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $wire_rc

set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
  }
}
write_verilog -remove_cells $spacers $::env(STAGE_NETLIST)

estimate_parasitics $::env(STAGE_PARASITICS) -spef_file $::env(STAGE_SPEF)
