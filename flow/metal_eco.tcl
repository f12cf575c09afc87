# Metal-only ECO, first step: the patch table's connections on the base routed database

source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
read_kit
read_db $::env(ECO_BASE)/final.odb

set block [ord::get_db_block]
set patch $::env(ECO_PATCH)

# Instance names hold dots and bus brackets. The table may give the brackets plain or escaped as in the
# database, so a name that is not found is looked up again with its brackets escaped.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
  if {$inst eq "NULL"} { error "$::patch:$::line_number: no instance $name" }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$::patch:$::line_number: [$inst getName] has no pin $pin" }
  if {[$iterm getSigType] in {POWER GROUND}} { error "$::patch:$::line_number: [$inst getName]/$pin is a supply pin" }
  return $iterm
}

# Table
set file [open $patch]
set rows {}
set header 0
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {!$header} {
    if {$fields ne {function instance pin net}} { error "$patch:$line_number: header is not 'function instance pin net'" }
    set header 1
    continue
  }
  if {[llength $fields] != 4} { error "$patch:$line_number: [llength $fields] fields, not 4" }
  lappend rows [linsert $fields 0 $line_number]
}
close $file
if {![llength $rows]} { error "$patch: no connections" }

# Every 'pin:' reference is resolved on the base layout before any connection changes, so a row that cuts a
# pin does not move the net that an earlier or later row names through that pin.
set edits {}
set new_nets {}
set seen_pins {}
foreach row $rows {
  lassign $row line_number function name pin target
  set inst [find_instance $name]
  set iterm [find_pin $inst $pin]
  set key [$inst getName]/$pin
  if {[dict exists $seen_pins $key]} { error "$patch:$line_number: $key is named again (line [dict get $seen_pins $key])" }
  dict set seen_pins $key $line_number
  if {[regexp {^new:(\S+)$} $target -> net_name]} {
    if {[$block findNet $net_name] ne "NULL"} { error "$patch:$line_number: new net $net_name exists in the base" }
    dict set new_nets $net_name 1
    lappend edits [list $function $inst $iterm new $net_name]
  } elseif {[regexp {^pin:(.+)/([^/]+)$} $target -> source_name source_pin]} {
    set source [find_pin [find_instance $source_name] $source_pin]
    set net [$source getNet]
    if {$net eq "NULL"} { error "$patch:$line_number: $target is on no net" }
    lappend edits [list $function $inst $iterm net $net]
  } else {
    error "$patch:$line_number: net '$target' is neither new:NAME nor pin:INSTANCE/PIN"
  }
}

# What the patch reconnects. The database refuses to change a connection under do-not-touch, so the marks
# come off first, on these cells and nets alone.
set touched {}
set reconnected {}
set functions {}
foreach edit $edits {
  lassign $edit function inst iterm kind target
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial]} { error "[$inst getName]/[[$iterm getMTerm] getName] is on special net [$old getName]" }
    dict set touched [$old getName] $old
  }
  if {$kind eq "net"} { dict set touched [$target getName] $target }
  dict set reconnected [$inst getName] $inst
  # A cell's function is taken from its output's row, where there is one
  if {![dict exists $functions [$inst getName]] || [$iterm isOutputSignal]} { dict set functions [$inst getName] $function }
}
set cleared_cells 0
set cleared_nets 0
dict for {name inst} $reconnected {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; incr cleared_cells }
}
dict for {name net} $touched {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0; incr cleared_nets }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  return [lsort $pins]
}
set base_pins {}
dict for {name net} $touched { dict set base_pins $name [net_pins $net] }

# Connections
foreach edit $edits {
  lassign $edit function inst iterm kind target
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$kind eq "new"} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
      dict set touched $target $net
    }
  } else {
    set net $target
  }
  $iterm connect $net
}

# A new net that a buffer or clock gate on a clock net drives is a clock net too, such as the output of a spare
# leaf buffer, so the antenna repair gives it no diode. Chains of new nets are followed to their end. A flop's
# output is data, though its clock pin is on a clock net.
set marked 1
while {$marked} {
  set marked 0
  dict for {name flag} $new_nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match *lgcp* [$master getName]]} continue
      foreach input [[$iterm getInst] getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL" && [$source getSigType] eq "CLOCK"} {
          $net setSigType CLOCK
          set marked 1
        }
      }
    }
  }
}

# Each touched net needs exactly one driver, and a net that the patch makes needs a load. A tie net that
# lost its loads keeps its tie cell.
set faults {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { lappend faults "net $name has $drivers drivers" }
  if {[dict exists $new_nets $name] && !$loads} { lappend faults "new net $name has no load" }
}
if {[llength $faults]} {
  foreach fault $faults { puts "Fault: $fault" }
  error "$patch: [llength $faults] faults in the patched connections"
}

puts "Metal ECO: [llength $rows] connections, [dict size $reconnected] cells and [dict size $touched] nets reconnected,\
  do-not-touch cleared on $cleared_cells cells and $cleared_nets nets"

# Spares taken into use
set file [open $build_dir/eco_spares.tsv w]
puts $file "# Spare cells taken into use by [file tail $patch] on [file tail $::env(ECO_BASE)]"
puts $file "instance\tfunction"
dict for {name inst} $reconnected {
  if {[is_spare $inst]} { puts $file "$name\t[dict get $functions $name]" }
}
close $file

# Touched nets, each with its type, since the antenna repair treats clock nets apart, and whether it is new,
# only gained pins, only lost pins, or both
set changes {}
dict for {name net} $touched {
  if {![dict exists $base_pins $name]} {
    dict set changes $name new
    continue
  }
  set before [dict get $base_pins $name]
  set after [net_pins $net]
  set gained [expr {[llength [lmap pin $after { expr {$pin in $before ? [continue] : $pin} }]] > 0}]
  set lost [expr {[llength [lmap pin $before { expr {$pin in $after ? [continue] : $pin} }]] > 0}]
  dict set changes $name [expr {$gained && $lost ? "both" : ($gained ? "gained" : "lost")}]
}
set file [open $build_dir/eco_nets.tsv w]
puts $file "# Nets whose pins [file tail $patch] changed on [file tail $::env(ECO_BASE)]"
puts $file "net\ttype\tchange"
dict for {name net} $touched { puts $file "$name\t[$net getSigType]\t[dict get $changes $name]" }
close $file

# The marks that a DEF does not carry, for the sessions that read one
set file [open $build_dir/eco_dont_touch.tsv w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $file "cell\t[$inst getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $file "net\t[$net getName]" }
}
close $file

# Old wires of the touched nets
# A net that only gained pins keeps its wire, and the router adds branches to the new pins. That leaves
# most of a clock leaf net as it was, and with it the net's delay to its other loads.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict get $changes $name] ne "gained"} { odb::dbWire_destroy $wire }
}
write_def $build_dir/eco_patched.def
