# Parasitics and Liberty view of the routed block at one corner

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DATABASE)

# Parasitics at the corner's RC
# The kit's reference rules are nominal. Sign-off forms the maximum and minimum corners from them by
# scaling capacitance, so the SPEF carries the same factor in its capacitance unit.
set spef $::env(VIEW_SPEF)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $spef.nominal
set file [open $spef.nominal]
set text [read $file]
close $file
set scale $::env(VIEW_CAPACITANCE_SCALE)
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "$spef.nominal has no capacitance unit of 1 PF" }
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text
file delete $spef.nominal
read_spef $spef

# Constraints without the port drivers
# The drivers are left out because the view's user times the block with its own drivers, and a driver
# on the clock port would be counted into every arc.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] \n]
close $file
set sdc $::env(VIEW_WORK)/liberty_$::env(VIEW_CORNER).sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -library_name $::env(VIEW_DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIBERTY)
