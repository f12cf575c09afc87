# Stitched netlist without its scan outputs, for the equivalence proof

source flow/settings.tcl
source flow/stage.tcl
read_kit
read_db $build_dir/scan_stitch.odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIVALENCE_DIR)/in/netlist.v
