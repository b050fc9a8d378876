source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/legal.tcl
source $::env(FLOW_DIR)/sgw/config.tcl

set failures 0
proc check {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK FAILED: $failures items"
    exit 1
  }
  puts "CHECK PASSED"
  exit 0
}

# INPUTS
set inputs [concat [list $::env(DEF_FILE) $::env(TECH_LEF) $::env(LANE_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set missing [lmap file $inputs {expr {[file exists $file] ? [continue] : $file}}]
check inputs [expr {[llength $missing] == 0}] \
  "[expr {[llength $inputs] - [llength $missing]}] of [llength $inputs] present, missing: [join $missing {, }]"
if {[llength $missing]} {
  finish
}
if {[catch {
  read_physical_libraries
  read_lef $::env(LANE_LEF)
  read_def $::env(DEF_FILE)
} message]} {
  check inputs 0 "DEF or LEF unreadable: $message"
  finish
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set center_x [expr {$die_width / 2.0}]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# LANES
set lanes [instances_of sgw_lane]
set names [lmap lane $lanes {$lane getName}]
set expected [lmap index {0 1 2 3 4 5 6 7} {string cat u_lane_ $index}]
check lane_count [expr {$names eq $expected}] "lanes: $names"

set south {}
set north {}
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set box [$lane getBBox]
  set orient [$lane getOrient]
  set row [expr {$index < 4 ? "south" : "north"}]
  set want [expr {$index < 4 ? "R0" : "MX"}]
  check "lane_orientation [$lane getName]" [expr {$orient eq $want}] "$orient in the $row row, planned $want"
  check "lane_fixed [$lane getName]" [expr {[$lane getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "placement status [$lane getPlacementStatus]"
  set on_grid [expr {[$box xMin] % $site_width == 0 && [$box yMin] % $row_height == 0}]
  check "lane_grid [$lane getName]" $on_grid [format "origin %.3f %.3f um" [um [$box xMin]] [um [$box yMin]]]
  lappend $row $lane
}

foreach row {south north} {
  set row_lanes [set $row]
  set y [[[lindex $row_lanes 0] getBBox] yMin]
  set same_y 1
  foreach lane $row_lanes {
    set same_y [expr {$same_y && [[$lane getBBox] yMin] == $y}]
  }
  check "lane_row $row" $same_y "all lanes of the row at one height"
  for {set column 1} {$column < [llength $row_lanes]} {incr column} {
    set west [[lindex $row_lanes [expr {$column - 1}]] getBBox]
    set east [[lindex $row_lanes $column] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    check "channel $row $column" [expr {$gap > 0 && $gap <= $max_lane_channel}] \
      [format "%.3f um, at most %.1f um" $gap $max_lane_channel]
  }
}
set south_top [[[lindex $south 0] getBBox] yMax]
set north_bottom [[[lindex $north 0] getBBox] yMin]
check lane_rows [expr {$south_top < $north_bottom}] \
  [format "south row ends at %.3f um, north row starts at %.3f um" [um $south_top] [um $north_bottom]]
for {set column 0} {$column < 4} {incr column} {
  set x_south [[[lindex $south $column] getBBox] xMin]
  set x_north [[[lindex $north $column] getBBox] xMin]
  check "lane_column $column" [expr {$x_south == $x_north}] \
    [format "south %.3f um, north %.3f um" [um $x_south] [um $x_north]]
}

# BAND MACROS
# Each macro stays in the band on its side of the clock center, in R0 or
# MY, with its west (R0) or east (MY) pin edge facing a free pin channel.
set band_y0 $south_top
set band_y1 $north_bottom
set band_macros {}
foreach {master side} [list $tag_macro west $ort_macro east] {
  set macros [instances_of $master]
  set count [expr {$master eq $tag_macro ? 16 : 4}]
  check "macro_count $master" [expr {[llength $macros] == $count}] "[llength $macros] of $count"
  foreach macro $macros {
    set box [$macro getBBox]
    set in_band [expr {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]
    if {$side eq "west"} {
      set on_side [expr {[um [$box xMax]] < $center_x}]
    } else {
      set on_side [expr {[um [$box xMin]] > $center_x}]
    }
    check "macro_place [plain_name $macro]" [expr {$in_band && $on_side}] \
      [format "(%.3f %.3f) to (%.3f %.3f) um, in the band and %s of %.3f um" [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] $side $center_x]
    check "macro_orientation [plain_name $macro]" [expr {[$macro getOrient] in {R0 MY}}] [$macro getOrient]
    lappend band_macros $macro
  }
}
foreach macro $band_macros {
  set box [$macro getBBox]
  set reach [dbu [expr {$pin_channel - 0.01}]]
  if {[$macro getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  }
  set blocked {}
  foreach other $band_macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > $x0 && [$other_box xMin] < $x1 \
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend blocked [plain_name $other]
    }
  }
  check "pin_channel [plain_name $macro]" [expr {[llength $blocked] == 0}] \
    "[format %.1f $pin_channel] um in front of the pins, blocked by: $blocked"
}

# PINS
set edges [list north $north_ports $north_layers south $south_ports $south_layers \
  west $west_ports $west_layers]
set placed {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {edge patterns layers} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
        set planned_layers $layers
      }
    }
  }
  set pins [$bterm getBPins]
  if {$planned eq "" || [llength $pins] != 1} {
    lappend misplaced "$name (edge '$planned', [llength $pins] pins)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $planned {
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    west {
      set on_edge [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]
    }
  }
  if {!$on_edge || $layer ni $planned_layers} {
    lappend misplaced [format "%s (%s at %.3f %.3f um, planned %s on %s)" $name $layer \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      $planned $planned_layers]
  }
  dict lappend placed "$planned $layer" [expr {$planned eq "west" ? [$box yMin] : [$box xMin]}]
}
check pin_edges [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their planned edge or layer [lrange $misplaced 0 4]"
foreach {edge patterns layers} $edges {
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        break
      }
    }
  }
  set on_edge 0
  foreach layer $layers {
    set key "$edge $layer"
    if {![dict exists $placed $key]} {
      continue
    }
    set positions [lsort -integer [dict get $placed $key]]
    incr on_edge [llength $positions]
    set pitch [[$tech findLayer $layer] getPitch]
    set closest ""
    for {set index 1} {$index < [llength $positions]} {incr index} {
      set step [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
      if {$closest eq "" || $step < $closest} {
        set closest $step
      }
    }
    if {$closest ne ""} {
      check "pin_pitch $edge $layer" [expr {$closest >= 2 * $pitch}] \
        [format "closest pins %.3f um apart, at least two tracks (%.3f um)" [um $closest] [um [expr {2 * $pitch}]]]
    }
  }
  check "pin_count $edge" [expr {$on_edge == $count && $count > 0}] "$on_edge pins on the edge for $count ports"
}

# M7 RESERVATION
# A track counts as reserved when its centre line lies in an M7 blockage
# that spans the die's height.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set tracks [$m7_grid getGridX]
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blockages [list [$box xMin] [$box xMax]]
  }
}
set blockages [lsort -integer -index 0 $blockages]
set reserved 0
set run 0
set longest_free 0
foreach x $tracks {
  set inside 0
  foreach span $blockages {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr reserved
    set run 0
  } else {
    incr run
    set longest_free [expr {max($longest_free, $run)}]
  }
}
set share [expr {[llength $tracks] ? 100.0 * $reserved / [llength $tracks] : 0}]
check m7_reserved [expr {abs($share - 100.0 / 3) <= 0.5}] \
  [format "%d of %d M7 tracks (%.2f%%) under blockages, planned a third" $reserved [llength $tracks] $share]
set free_limit [expr {$m7_period - $m7_reserved}]
check m7_spread [expr {$longest_free <= $free_limit && [llength $blockages] > 0}] \
  "longest run of free tracks $longest_free, at most $free_limit"

set overlaps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      foreach span $blockages {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          incr overlaps
        }
      }
    }
  }
}
check m7_straps_clear [expr {$overlaps == 0}] "$overlaps M7 supply shapes on reserved tracks"

set reserved_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach span $blockages {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          lappend reserved_pins [$bterm getName]
        }
      }
    }
  }
}
check m7_pins_clear [expr {[llength $reserved_pins] == 0}] \
  "[llength $reserved_pins] M7 pins on reserved tracks [lrange $reserved_pins 0 4]"

# ROUTING LAYERS
# Wires, supply shapes and pins are read from the DEF's text, so routed
# layouts are covered too.
set above_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend above_layers [$layer getName]
  }
}
set def [open $::env(DEF_FILE)]
set section ""
set above {}
while {[gets $def line] >= 0} {
  if {[regexp {^(PINS|SPECIALNETS|NETS) } $line -> name]} {
    set section $name
  } elseif {[regexp {^END } $line]} {
    set section ""
  } elseif {$section ne ""} {
    foreach layer $above_layers {
      if {[regexp "\\m$layer\\M" $line]} {
        lappend above "$section $layer"
      }
    }
  }
}
close $def
check routing_layers [expr {$max_routing_layer eq "M7" && [llength $above] == 0}] \
  "top layer $max_routing_layer, [llength $above] shapes above it [lrange [lsort -unique $above] 0 4]"

# SCAN
# Every flop of the top is a scan flop, but for the asynchronous-clear flops
# of the reset synchronizers in the clock center and the two clock dividers
# that the configuration keeps out of the chains.
set plain_flops {}
set async_flops 0
set scan_flops 0
set excluded_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [plain_name $inst]]} {
      set excluded 1
    }
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFFASRHQN* $master] && [regexp -- $clock_pattern [plain_name $inst]]} {
    incr async_flops
  } elseif {[string match DFF* $master] && $excluded} {
    incr excluded_flops
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [plain_name $inst]
  }
}
check scan_flops [expr {[llength $plain_flops] == 0 && $scan_flops > 0 && $excluded_flops <= [llength $scan_exclude]}] \
  "$scan_flops scan flops, $async_flops synchronizer flops, $excluded_flops excluded dividers, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# TAPS
# Every row holds taps, and no site lies farther from one than the reach.
set reach [dbu $tap_reach]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set bad_rows 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend found $x
      }
    }
  }
  set found [lsort -integer $found]
  if {[llength $found] == 0} {
    incr bad_rows
    continue
  }
  set worst [expr {max([lindex $found 0] - [$box xMin], [$box xMax] - [lindex $found end])}]
  for {set index 1} {$index < [llength $found]} {incr index} {
    set worst [expr {max($worst, ([lindex $found $index] - [lindex $found [expr {$index - 1}]]) / 2)}]
  }
  if {$worst > $reach} {
    incr bad_rows
  }
}
set tap_count [llength [concat {*}[dict values $taps]]]
check taps [expr {$rows > 0 && $bad_rows == 0}] \
  "$tap_count taps in $rows rows, $bad_rows rows with a site beyond [format %.0f $tap_reach] um of a tap"


# MACROS AND SUPPLIES
lassign [macros_legal] ok detail
check macro_legality $ok $detail
lassign [supplies_connected {VDD VSS}] ok detail
check supplies $ok $detail

finish
