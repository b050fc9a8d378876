source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/legal.tcl
source $::env(FLOW_DIR)/lane/config.tcl

set passed 0
set failed 0
proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# INPUTS
set placed_def $::env(DEF_FILE)
set floorplan_def [file join [file dirname $placed_def] 2_floorplan.def]
foreach file [list $placed_def $floorplan_def] {
  if {![file readable $file]} {
    result inputs 0 "$file is missing"
    finish
  }
}
read_physical_libraries
read_def $placed_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION AT FLOORPLAN
# The floorplan DEF is read as text, for its components only; it must have
# the placed lane's outline.
set text [read [open $floorplan_def]]
regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1
set same_outline [expr {$x1 - $x0 == [$die dx] && $y1 - $y0 == [$die dy]}]
set area 0.0
regexp {COMPONENTS \d+ ;(.*)END COMPONENTS} $text -> components
foreach {match master_name} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
  if {$master_name eq $tap_cell} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {$same_outline && abs($utilization - 100.0 * $target_utilization) <= 1.5}] \
  [format "%.1f%% of the core with cells and macros at floorplan (target %.0f%%), outline %.3f x %.3f um" \
    $utilization [expr {100.0 * $target_utilization}] [um [$die dx]] [um [$die dy]]]

# MACROS
# Each master's instances, in name order, sit in their planned corners with
# their planned orientation, flush with the core.
set tolerance [dbu 0.1]
foreach {master_name corners} $macro_plan {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort -dictionary $names] {
    lappend insts [$block findInst $name]
  }
  result "macro count $master_name" [expr {[llength $insts] == [llength $corners] / 2}] \
    "[llength $insts] placed, [expr {[llength $corners] / 2}] planned"
  foreach inst $insts {corner orient} $corners {
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {abs([$box xMin] - [$core xMin]) <= $tolerance}]
    set east [expr {abs([$box xMax] - [$core xMax]) <= $tolerance}]
    set south [expr {abs([$box yMin] - [$core yMin]) <= [dbu 0.05]}]
    set north [expr {abs([$box yMax] - [$core yMax]) <= [dbu 0.05]}]
    switch $corner {
      north_west {set in_corner [expr {$north && $west}]}
      north_east {set in_corner [expr {$north && $east}]}
      south_west {set in_corner [expr {$south && $west}]}
      south_east {set in_corner [expr {$south && $east}]}
    }
    result "macro [$inst getName]" [expr {$in_corner && [$inst getOrient] eq $orient && [$inst isFixed]}] \
      "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], planned $orient in the $corner corner, [$inst getPlacementStatus]"
  }
}

# KEEP-OUTS
# Every macro carries a halo that holds the pin channel on its pin side, and
# no row reaches into the macro or its halo. The database keeps a halo as a
# box with its sides sorted, so the halos are read from the DEF text.
set halos {}
set text [read [open $placed_def]]
foreach {match name left bottom right top} [regexp -all -inline -line \
    {^\s*- (\S+) \S+ .*\+ HALO (\d+) (\d+) (\d+) (\d+)} $text] {
  dict set halos $name [list $left $bottom $right $top]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $halos $name]} {
    result "keep-out $name" 0 "no halo"
    continue
  }
  lassign [dict get $halos $name] left bottom right top
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set channel [expr {$pin_side eq "east" ? $right : $left}]
  set keep_x0 [expr {[$box xMin] - $left}]
  set keep_x1 [expr {[$box xMax] + $right}]
  set keep_y0 [expr {[$box yMin] - $bottom}]
  set keep_y1 [expr {[$box yMax] + $top}]
  set intruders {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $keep_x0 && [$row_box xMin] < $keep_x1 &&
        [$row_box yMax] > $keep_y0 && [$row_box yMin] < $keep_y1} {
      lappend intruders [$row getName]
    }
  }
  result "keep-out $name" [expr {[um $channel] >= $pin_channel - 0.001 && [llength $intruders] == 0}] \
    "halo [um $left] [um $bottom] [um $right] [um $top] um, pin channel [um $channel] um on the\
 $pin_side side, [llength $intruders] rows inside"
}

# PINS
# Signal pins touch the north edge, on a vertical layer, and above a macro
# only on the layers planned there.
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
    lappend vertical [$layer getName]
  }
}
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] >= [$core yMax] - [dbu 0.1]} {
    lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set off_edge {}
set off_layer {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend off_edge [$bterm getName]
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
      }
      set allowed $pin_layers
      foreach span $macro_spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set allowed $pin_layers_over_macros
        }
      }
      if {$layer_name ni $allowed || $layer_name ni $vertical} {
        lappend off_layer "[$bterm getName] on $layer_name"
      }
    }
  }
}
result "pin edge" [expr {[llength $off_edge] == 0}] \
  "$pin_count signal pins, [llength $off_edge] off the $pin_edge edge [lrange $off_edge 0 4]"
result "pin layers" [expr {[llength $off_layer] == 0}] \
  "planned $pin_layers ($pin_layers_over_macros above macros), [llength $off_layer] off [lrange $off_layer 0 4]"
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_offsets {}
foreach clock_port {clk clk_q} {
  set box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  lappend clock_offsets [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]]
}
result "clock pins" [expr {[tcl::mathfunc::max {*}$clock_offsets] <= 1.0}] \
  "clk and clk_q [join $clock_offsets { and }] um from the centre line"
set not_vertical {}
foreach layer_name $pin_layers {
  if {$layer_name ni $vertical} {
    lappend not_vertical $layer_name
  }
}
result "pin layer setting" [expr {[llength $not_vertical] == 0}] \
  "vertical layers of the technology: $vertical, planned $pin_layers"

# SCAN
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan
    continue
  }
  if {[string match DFF* $master_name] || [string match $scan_flop_pattern $master_name]} {
    set kept 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
}
result "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] functional flops without scan [lrange $plain 0 4]"

# LAYERS
proc level_of {layer_name} {
  return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}
set top_level [level_of M6]
result "routing layer setting" [expr {[level_of $max_routing_layer] <= $top_level && [level_of $supply_top_layer] <= $top_level}] \
  "signals $min_routing_layer to $max_routing_layer, supplies up to $supply_top_layer"

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      foreach layer_name $layers {
        if {[level_of $layer_name] > $top_level} {
          lappend high "[$net getName] on $layer_name"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [level_of [[$box getTechLayer] getName]] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result "layers above M6" [expr {[llength $high] == 0}] \
  "[llength $high] supply wires or pins above M6 [lrange [lsort -unique $high] 0 4]"

# TAPS
# Every row has a tap within the reach of each of its sites.
set taps_by_row {}
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set far {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps [lsort -integer -index 0 [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]]
  set reach_end [$box xMin]
  set gap_ok [expr {[llength $taps] > 0}]
  foreach tap $taps {
    if {[lindex $tap 1] <= [$box xMin] || [lindex $tap 0] >= [$box xMax]} {
      continue
    }
    if {[lindex $tap 0] - $reach_end > [dbu $tap_reach]} {
      set gap_ok 0
    }
    set reach_end [expr {[lindex $tap 1] + [dbu $tap_reach]}]
  }
  if {$reach_end < [$box xMax]} {
    set gap_ok 0
  }
  if {!$gap_ok} {
    lappend far [$row getName]
  }
}
result taps [expr {$tap_count > 0 && [llength $far] == 0}] \
  "$tap_count $tap_cell, [llength $far] rows with a site beyond $tap_reach um of a tap [lrange $far 0 4]"


# MACROS AND SUPPLIES
lassign [macros_legal] ok detail
result macro_legality $ok $detail
lassign [supplies_connected {VDD VSS}] ok detail
result supplies $ok $detail

finish
