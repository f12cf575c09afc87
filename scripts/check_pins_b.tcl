# Stepping B's pins against stepping A's: north, south and west pins in place, east pins at A's offsets and order

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set reference [odb::dbDatabase_create]
odb::read_lef $reference $tech_lef
odb::read_lef $reference $cell_lef
foreach lef $macro_lefs { odb::read_lef $reference $lef }
set reference_block [[odb::read_def [$reference getTech] $::env(REFERENCE_DEF)] getBlock]

set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }

# Signal pins by name: edge, then the box with y counted from the die's south edge
proc signal_pins {block} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]]} {
      set edge none
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge none
    }
    dict set pins [$bterm getName] [list $edge [$box xMin] [expr {[$box yMin] - [$die yMin]}] [$box dx] [$box dy]]
  }
  return $pins
}

proc east_order {pins} {
  set east {}
  dict for {name pin} $pins {
    if {[lindex $pin 0] eq "east"} { lappend east [list $name [lindex $pin 2]] }
  }
  return [lmap pin [lsort -integer -index 1 $east] { lindex $pin 0 }]
}

set block [ord::get_db_block]
set pins [signal_pins $block]
set reference_pins [signal_pins $reference_block]
puts "[dict size $pins] signal pins, [dict size $reference_pins] in the reference"

# Each reference pin by its edge
foreach edge {north south west east} {
  set count 0
  set misplaced 0
  dict for {name reference_pin} $reference_pins {
    lassign $reference_pin reference_edge x y width height
    if {$reference_edge ne $edge} continue
    incr count
    if {![dict exists $pins $name]} {
      puts "  $name is missing"
      incr misplaced
      continue
    }
    set pin [dict get $pins $name]
    if {$edge eq "east"} {
      set same [expr {[lindex $pin 0] eq "east" && [lrange $pin 2 4] eq [list $y $width $height]}]
    } else {
      set same [expr {$pin eq $reference_pin}]
    }
    if {!$same} {
      if {$misplaced < 10} { puts "  $name is at {$pin}, the reference at {$reference_pin}" }
      incr misplaced
    }
  }
  set where [expr {$edge eq "east" ? "at the reference's offsets along the east edge" : "at the reference's coordinates"}]
  if {$count == 0} {
    fault "no $edge pins in the reference"
  } elseif {$misplaced} {
    fault "$misplaced of $count $edge pins not $where"
  } else {
    pass "$count $edge pins $where"
  }
}

# East pins in the same order along the edge
set order [east_order $pins]
set reference_order [east_order $reference_pins]
if {$order ne $reference_order} {
  fault "east pins are in another order than the reference's ([llength $order] against [llength $reference_order])"
} else {
  pass "[llength $order] east pins in the reference's order"
}

# No pins beyond the reference's
set extra [lmap name [dict keys $pins] { if {[dict exists $reference_pins $name]} continue else { set name } }]
if {[llength $extra]} { fault "[llength $extra] pins that the reference lacks: [lrange $extra 0 9]" } else { pass "no pins beyond the reference's" }

if {[llength $faults]} {
  puts "Pin check: [llength $faults] faults"
  exit 1
}
puts "Pin check: every pin where the reference has it"
