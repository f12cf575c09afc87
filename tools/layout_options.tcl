# Options of the layout tool's own, which the flow's scripts add to OpenROAD commands

# Global placement seed
proc placement_seed_options {seed} { list -random_seed $seed }

# Skew bound for the tree builder, which otherwise spends skew on timing
proc clock_skew_options {skew} { list -max_skew $skew }

# Extraction for timing, with coupling folded into ground capacitance
set extraction_options {-for_timing}

# ECO repairs that size and buffer in place, leaving routed cells where they are
set eco_repair_options {-skip_cell_moves}

# Repair of nets that the constraints hold by case analysis, such as the scan enable
set case_port_repair_options {-case_ports}

# Antenna cures of a metal-only ECO's detailed route: metal bridges alone, no added cells
set eco_route_options {-bridge_antennas}
