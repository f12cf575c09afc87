# Constraints of one mode for the routed block, with both corners' parasitics

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_VIEW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_VIEW_LIBS) { read_liberty -corner fast $lib }
read_db $::env(VIEW_DATABASE)
read_spef -corner slow $::env(SLOW_VIEW_SPEF)
read_spef -corner fast $::env(FAST_VIEW_SPEF)

# The port delays name the register whose clock arrival is nearest the mean at both corners, so the
# written file needs no helper to find it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)

# The writer names the first corner's library in each driving cell, so the file would not load at
# another corner. The library is taken out and the cell is found in whichever one is read.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
