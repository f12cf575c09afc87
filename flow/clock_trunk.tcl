# Clock trunk of clk: regions, branch points and the edits that build it
#
# The top of clk's tree is planned from the floorplan, so that insertion delay and idle power do not depend
# on the tree builder's choice for a placement. The trunk runs from the port buffer at the clk port's foot
# to one branch buffer for each region that holds clock sinks. A region of registers hands its branch net,
# or the tap net below it, to the tree builder; a region of eight SRAM clock pins or fewer is driven by its
# branch buffer alone. The unit gates of a region hang from its branch net directly. The clock tree stage
# sources this file and builds the trunk ahead of the tree builder; the trunk check sources it on a routed
# layout and compares the layout with the plan that its floorplan gives. The regions come from the macros'
# places and the core, never from typed coordinates.

# Settings: the port buffer at the port's foot and one branch buffer a region.
# Sizes and their reasons are in the specification ("Clock trunk").
set trunk_clock clk
set trunk_net clk_trunk
set trunk_root_buffer sg13g2_buf_16
set trunk_spine_net clk_spine
set trunk_spine_buffer sg13g2_buf_16
# Regions fed from the spine buffer; the others hang from the root's net
set trunk_spine_regions {seed north srams_middle srams_north}
set trunk_branch_buffers {
  seed         sg13g2_buf_16
  north        sg13g2_buf_4
  band_west    sg13g2_buf_16
  band_east    sg13g2_buf_16
  srams_north  sg13g2_buf_8
  srams_middle sg13g2_buf_8
  srams_south  sg13g2_buf_8
}
# A stepping may size branch buffers of its own (trunk_branch_sizes in its settings).
if {[info exists ::trunk_branch_sizes]} { set trunk_branch_buffers [dict merge $trunk_branch_buffers $::trunk_branch_sizes] }
set trunk_tap_buffer sg13g2_buf_8
# A region with this many sinks or fewer is driven by its branch buffer alone, with no tree below it, and so
# are a delay tap's sinks unless a stepping lists the region in trunk_delay_tap_trees.
set trunk_direct_sinks 8
set trunk_sram_clock_pin A_CLK
# Farthest that a trunk buffer may stand from its aimed place, in um
set trunk_place_reach 60.0
# Skew between the register regions' mean arrivals, in ns, at both corners. It is the tree builder's bound
# within a tree (clock_skew_limit), so a path between regions sees no more skew than one within a region.
set trunk_region_skew_limit 0.30
# Least lead of every SRAM clock pin on the registers' mean arrival, in ns. The SRAM read paths bind and
# rely on the early clock.
set trunk_sram_lead 0.30

# Names of the trunk's cells and nets
proc trunk_buffer_name {region} { return "clktrunk_$region" }
proc trunk_branch_net {region} { return "clkbranch_$region" }
proc trunk_tap_buffer_name {region} { return "clktap_$region" }
proc trunk_tap_net {region} { return "clkbranch_${region}_tap" }
proc is_trunk {inst} { expr {[string match {clktrunk_*} [$inst getName]] || [string match {clktap_*} [$inst getName]]} }

# A macro of the floorplan's plan by its plan name
proc trunk_macro {name} {
  foreach {plan master pattern orientation} $::macro_plan {
    if {$plan ne $name} continue
    set found [find_macros $master $pattern]
    if {[llength $found] != 1} { error "Clock trunk: $name ($master, $pattern) matches [llength $found] instances" }
    return [lindex $found 0]
  }
  error "Clock trunk: no macro $name in the floorplan's plan"
}

# Regions, in microns: name, kind (registers or srams), box {x0 y0 x1 y1}, and for an SRAM region its macros
# - seed: north of the top edge of row N2, between the west and east ends of the seed SRAMs: the seed
#   channel and the pin window above it. The same in both steppings.
# - north: from the bottom of row N3 to the top of row N2, from the west end of N3 to the east end of the
#   log SRAM: the pin window and the gaps beside N3 and N2. The same in both steppings.
# - band_west, band_east: the core south of row N3, split at the core's centre. B's narrower core moves the
#   east half west.
# - srams_north, srams_middle, srams_south: the clock pins of rows N1 and N2, of N3, and of S1.
proc trunk_regions {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  foreach name {seed0 seed1 seed2 seed3 schedule0 schedule1 log obs0 obs1} {
    set box [[trunk_macro $name] getBBox]
    set m($name) [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set core_x0 [expr {[$core xMin] / $dbu}]
  set core_y0 [expr {[$core yMin] / $dbu}]
  set core_x1 [expr {[$core xMax] / $dbu}]
  set core_y1 [expr {[$core yMax] / $dbu}]
  set centre [expr {($core_x0 + $core_x1) / 2}]
  set n2_top [lindex $m(seed2) 3]
  set n3_bottom [lindex $m(schedule0) 1]
  return [list \
    seed registers [list [lindex $m(seed0) 0] $n2_top [lindex $m(seed1) 2] $core_y1] {} \
    north registers [list [lindex $m(schedule0) 0] $n3_bottom [lindex $m(log) 2] $n2_top] {} \
    band_west registers [list $core_x0 $core_y0 $centre $n3_bottom] {} \
    band_east registers [list $centre $core_y0 $core_x1 $n3_bottom] {} \
    srams_north srams {} {seed0 seed1 seed2 seed3} \
    srams_middle srams {} {schedule0 schedule1 log} \
    srams_south srams {} {obs0 obs1}]
}

# Clock pins of the SRAMs that clk reaches, as iterms, by plan name
proc trunk_sram_pins {macros} {
  set pins {}
  foreach name $macros {
    foreach iterm [[trunk_macro $name] getITerms] {
      if {[[$iterm getMTerm] getName] eq $::trunk_sram_clock_pin} { lappend pins $iterm }
    }
  }
  return $pins
}

proc trunk_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Centre of the bounding box of some iterms, in microns
proc trunk_pin_centre {iterms} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  list [expr {($x0 + $x1) / 2 / $dbu}] [expr {($y0 + $y1) / 2 / $dbu}]
}

# The plan: one line a buffer, {name master region x y} with the aimed place in microns. The root stands at
# the port's foot, a branch buffer at the centre of its region or of its SRAM pins.
proc trunk_plan {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port [[$block findBTerm $::trunk_clock] getBBox]
  set core [$block getCoreArea]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2 / $dbu}]
  set plan [list [list [trunk_buffer_name root] $::trunk_root_buffer root $port_x [expr {[$core yMin] / $dbu}]]]
  # The spine buffer stands above the port, level with the centre of the band's west half.
  foreach {region kind box macros} [trunk_regions] {
    if {$region eq "band_west"} { lassign [trunk_centre $box] x spine_y }
  }
  lappend plan [list [trunk_buffer_name spine] $::trunk_spine_buffer spine $port_x $spine_y]
  foreach {region kind box macros} [trunk_regions] {
    if {$kind eq "srams"} {
      lassign [trunk_pin_centre [trunk_sram_pins $macros]] x y
    } else {
      lassign [trunk_centre $box] x y
    }
    lappend plan [list [trunk_buffer_name $region] [dict get $::trunk_branch_buffers $region] $region $x $y]
  }
  return $plan
}

# A legal place for a cell of the given master near an aimed point: on a row, on the site grid, clear of
# the macros, the spare pool, the trunk cells placed before it (boxes in dbu) and the placement blockages.
# Rows are tried by distance from the point, and along each row sites by distance, so the place depends on
# the floorplan alone and the trunk check finds the same one on the routed layout. Other cells make way
# when the design is legalized.
proc trunk_place {master x y placed} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set width [$master getWidth]
  set height [$master getHeight]
  set ax [expr {round($x * $dbu)}]
  set ay [expr {round($y * $dbu)}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_spare $inst]} { lappend fixed [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend fixed [$blockage getBBox] }
  set boxes [lmap box $fixed { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  lappend boxes {*}$placed
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs([$box yMin] - $ay)}] $row
  }]]
  set reach [expr {round($::trunk_place_reach * $dbu)}]
  foreach entry $rows {
    lassign $entry distance row
    if {$distance > $reach} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + int(round(($ax - [$box xMin]) / double($site))) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$first + $sign * $step * $site}]
        if {$cx < [$box xMin] || $cx + $width > [$box xMax]} continue
        set cy [$box yMin]
        set clear 1
        foreach other $boxes {
          lassign $other x0 y0 x1 y1
          if {$cx < $x1 && $cx + $width > $x0 && $cy < $y1 && $cy + $height > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} { return [list $cx $cy [$row getOrient]] }
        if {$step == 0} break
      }
    }
  }
  error "Clock trunk: no free site within $::trunk_place_reach um of ([format %.1f $x], [format %.1f $y])"
}

# Legal places of the whole trunk, in the plan's order, with a tap buffer beside the branch buffer of each
# region in tap_regions: one line a cell, {name master region x y orient} with x and y in dbu
proc trunk_layout {tap_regions} {
  set db [ord::get_db]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set placed {}
  set layout {}
  foreach line [trunk_plan] {
    lassign $line name master_name region x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "Clock trunk: no cell $master_name" }
    lassign [trunk_place $master $x $y $placed] cx cy orient
    lappend placed [list $cx $cy [expr {$cx + [$master getWidth]}] [expr {$cy + [$master getHeight]}]]
    lappend layout [list $name $master_name $region $cx $cy $orient]
    if {$region ni $tap_regions} continue
    set tap_master $::trunk_tap_buffer
    if {[info exists ::trunk_delay_taps] && $region in $::trunk_delay_taps} { set tap_master $::trunk_delay_tap_buffer }
    set tap [$db findMaster $tap_master]
    lassign [trunk_place $tap [expr {$cx / $dbu}] [expr {$cy / $dbu}] $placed] tx ty torient
    lappend placed [list $tx $ty [expr {$tx + [$tap getWidth]}] [expr {$ty + [$tap getHeight]}]]
    lappend layout [list [trunk_tap_buffer_name $region] $tap_master $region $tx $ty $torient]
  }
  return $layout
}

# Clock gates that clock other gates
proc trunk_is_unit_gate {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {$master eq $::clock_gate_cell} { return 1 }
      if {$master in $::cts_buffers} { lappend nets [[[$load getInst] findITerm X] getNet] }
    }
  }
  return 0
}

# Where a sink's registers stand, in microns: a register's own place, or for a clock gate the mean place of
# the registers below it, since the tree builder moves a gate beside its registers
proc trunk_sink_point {inst} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}] 1]
  }
  set sx 0.0; set sy 0.0; set n 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set below [$load getInst]
      if {[[$below getMaster] getName] in $::cts_buffers} {
        lappend nets [[$below findITerm X] getNet]
        continue
      }
      lassign [trunk_sink_point $below] x y count
      set sx [expr {$sx + $x * $count}]; set sy [expr {$sy + $y * $count}]; incr n $count
    }
  }
  if {$n == 0} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}] 1]
  }
  list [expr {$sx / $n}] [expr {$sy / $n}] $n
}

# The region that a register or gate at (x, y) joins: the one whose box holds it, else the nearest box
proc trunk_region_of {x y regions} {
  set best ""
  set best_distance 1e12
  foreach {region kind box macros} $regions {
    if {$kind ne "registers"} continue
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy < $best_distance} {
      set best $region
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# The tree builder's levels above clk's gates come off: every buffer between the port and the clock gates,
# SRAM clock pins and ungated registers. Their sinks go on the port net, from which the trunk takes them.
# Returns the number of buffers taken out.
proc trunk_strip_top {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::trunk_clock] getNet]
  set buffers {}
  set sinks {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] getName] in $::cts_buffers && ![is_spare $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$net ne $port_net} {
        lappend sinks $load
      }
    }
  }
  foreach iterm $sinks { $iterm disconnect; $iterm connect $port_net }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  return [llength $buffers]
}

# Build the trunk on a placed design whose clk port net drives its sinks directly. Returns the nets that the
# tree builder is to build on: each region's tap or branch net.
proc build_trunk {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port_net [[$block findBTerm $::trunk_clock] getNet]
  set regions [trunk_regions]

  # Sinks by region: SRAM pins by their row, the rest by place
  set sram_region {}
  foreach {region kind box macros} $regions {
    if {$kind ne "srams"} continue
    foreach iterm [trunk_sram_pins $macros] { dict set sram_region $iterm $region }
  }
  foreach {region kind box macros} $regions { set units($region) {}; set others($region) {}; set kinds($region) $kind }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $sram_region $iterm]} {
      lappend others([dict get $sram_region $iterm]) $iterm
      continue
    }
    if {[[$inst getMaster] isBlock]} { error "Clock trunk: [$inst getName]/[[$iterm getMTerm] getName] is on no SRAM row" }
    lassign [trunk_sink_point $inst] x y
    set region [trunk_region_of $x $y $regions]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell && [trunk_is_unit_gate $inst]} {
      lappend units($region) $iterm
      puts [format "Clock trunk: unit gate %s, registers about (%.0f, %.0f) um, joins %s" [$inst getName] $x $y $region]
    } else {
      lappend others($region) $iterm
    }
  }

  # Regions that get a tap buffer: unit gates on the branch and other sinks beside them
  set tap_regions {}
  foreach {region kind box macros} $regions {
    set count [expr {[llength $units($region)] + [llength $others($region)]}]
    if {$count == 0} { error "Clock trunk: region $region holds no clock sink, and the plan gives it a branch" }
    if {$kind eq "registers" && $count > $::trunk_direct_sinks && [llength $units($region)] && [llength $others($region)]} {
      lappend tap_regions $region
    } elseif {$kind eq "registers" && [info exists ::trunk_delay_taps] && $region in $::trunk_delay_taps} {
      # A region named for a delay tap gets one whatever it holds, to bring its arrival level with the others.
      lappend tap_regions $region
    }
  }

  # Cells at their planned places, fixed
  set trunk_net [odb::dbNet_create $block $::trunk_net]
  $trunk_net setSigType CLOCK
  set spine_net [odb::dbNet_create $block $::trunk_spine_net]
  $spine_net setSigType CLOCK
  set build_nets {}
  foreach line [trunk_layout $tap_regions] {
    lassign $line name master_name region cx cy orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    set at [format "%s at (%.2f, %.2f) um" $master_name [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    if {$region eq "root"} {
      [$inst findITerm A] connect $port_net
      [$inst findITerm X] connect $trunk_net
      puts "Clock trunk: root $name $at"
      continue
    }
    if {$region eq "spine"} {
      [$inst findITerm A] connect $trunk_net
      [$inst findITerm X] connect $spine_net
      puts "Clock trunk: spine $name $at"
      continue
    }
    if {$name eq [trunk_tap_buffer_name $region]} {
      # Unit gates on the branch net, the rest on the tap buffer beside the branch buffer, for the tree builder
      set tap_net [odb::dbNet_create $block [trunk_tap_net $region]]
      $tap_net setSigType CLOCK
      [$inst findITerm A] connect [$block findNet [trunk_branch_net $region]]
      [$inst findITerm X] connect $tap_net
      foreach iterm $others($region) { $iterm disconnect; $iterm connect $tap_net }
      set tap_tree [expr {[info exists ::trunk_delay_tap_trees] && $region in $::trunk_delay_tap_trees}]
      if {[info exists ::trunk_delay_taps] && $region in $::trunk_delay_taps && [llength $others($region)] <= $::trunk_direct_sinks
          && !$tap_tree} {
        puts "Clock trunk: $region tap $name $at: [llength $others($region)] sinks driven directly"
        continue
      }
      lappend build_nets [trunk_tap_net $region]
      puts "Clock trunk: $region tap $name $at: [llength $others($region)] sinks for the tree builder"
      continue
    }
    set branch [odb::dbNet_create $block [trunk_branch_net $region]]
    $branch setSigType CLOCK
    [$inst findITerm A] connect [expr {$region in $::trunk_spine_regions ? $spine_net : $trunk_net}]
    [$inst findITerm X] connect $branch
    set loads [concat $units($region) $others($region)]
    if {$kinds($region) eq "srams" || [llength $loads] <= $::trunk_direct_sinks} {
      # Driven by plan: every sink on the branch net, no tree below
      foreach iterm $loads { $iterm disconnect; $iterm connect $branch }
      set how "[llength $loads] sinks driven directly"
    } elseif {$region in $tap_regions} {
      foreach iterm $units($region) { $iterm disconnect; $iterm connect $branch }
      set how "[llength $units($region)] unit gates on the branch, [llength $others($region)] sinks on its tap"
    } else {
      foreach iterm $loads { $iterm disconnect; $iterm connect $branch }
      lappend build_nets [trunk_branch_net $region]
      set how "[llength $loads] sinks for the tree builder"
    }
    puts "Clock trunk: $region $name $at: $how"
  }
  set left [llength [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$left != 1} { error "Clock trunk: $left loads on the port net, only the root expected" }
  return $build_nets
}

# The tree builder roots each tree that it builds on a given net with a buffer of its own, the net's only
# load. That buffer is taken out and its loads join the given net, so the branch or tap buffer drives the
# tree's first level itself. A delay tap keeps it, as one more stage of delay. Returns the number of
# buffers taken out.
proc trunk_fold_roots {nets} {
  set block [ord::get_db_block]
  set folded 0
  set delay_nets {}
  if {[info exists ::trunk_delay_taps]} { set delay_nets [lmap region $::trunk_delay_taps { trunk_tap_net $region }] }
  foreach name $nets {
    if {$name in $delay_nets} {
      puts "Clock trunk: the tree builder's root below $name kept for delay"
      continue
    }
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {[is_trunk $root] || [[$root getMaster] getName] ni $::cts_buffers} continue
    set root_name [$root getName]
    set below [[$root findITerm X] getNet]
    set moved [lmap iterm [$below getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $moved { $iterm disconnect; $iterm connect $net }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    puts "Clock trunk: the tree builder's root $root_name below $name taken out, [llength $moved] loads on $name"
    incr folded
  }
  return $folded
}
