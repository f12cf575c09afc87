# Netlist and abstract of the routed block

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(VIEW_DATABASE)

# Fill and decap cells have no function, so the netlist leaves them out.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
  }
}
write_verilog -remove_cells $spacers $::env(VIEW_NETLIST)

# Abstract, with each layer in use blocked over the outline
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
