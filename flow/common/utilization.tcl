source $::env(FLOW_DIR)/common/load.tcl

set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set report [open $::env(REPORT) w]
set failures {}
set judged 0

proc result {item ok detail} {
  global report failures judged
  incr judged
  if {$ok} {
    puts $report "PASS $item: $detail"
  } else {
    puts $report "FAIL $item: $detail"
    lappend failures $item
  }
}

proc finish {} {
  global report failures judged level
  if {[llength $failures]} {
    puts $report "UTILIZATION $level: FAIL ([join $failures {, }])"
  } else {
    puts $report "UTILIZATION $level: PASS ($judged items judged, utilization reported without a verdict)"
  }
  close $report
  exit 0
}

# INPUTS
set lefs [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
if {$level eq "sgw"} {
  lappend lefs $::env(LANE_LEF)
}
set missing [lmap file [concat $lefs [list $def_file]] {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $missing]} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]

# Area of the union of rectangles {x0 y0 x1 y1}, in dbu squared.
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set total 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap rect $rects {
      expr {[lindex $rect 0] <= $x0 && [lindex $rect 2] >= $x1 ? [list [lindex $rect 1] [lindex $rect 3]] : [continue]}
    }]]
    set covered 0
    set top ""
    foreach span $spans {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set total [expr {$total + wide($x1 - $x0) * $covered}]
  }
  return $total
}

proc clip {box core} {
  set x0 [expr {max([$box xMin], [$core xMin])}]
  set y0 [expr {max([$box yMin], [$core yMin])}]
  set x1 [expr {min([$box xMax], [$core xMax])}]
  set y1 [expr {min([$box yMax], [$core yMax])}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  list $x0 $y0 $x1 $y1
}

# AREAS
# Fill and decap cells fill the free rows and are left out. Hard placement
# blockages count with the macros; soft and partial ones are only listed.
set cell_area 0
set cells 0
set macros {}
set lanes {}
set macro_rects {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "sgw_lane"} {
      lappend lanes $inst
    } else {
      lappend macros $inst
    }
    set rect [clip [$inst getBBox] $core]
    if {$rect ne ""} {
      lappend macro_rects $rect
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp -nocase {^(DECAP|FILL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  incr cells
}
set blockage_rects {}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    incr soft_blockages
    continue
  }
  set rect [clip [$blockage getBBox] $core]
  if {$rect ne ""} {
    lappend blockage_rects $rect
  }
}

set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {wide([$core dx]) * [$core dy] / $square}]
set macro_area [expr {[union_area $macro_rects] / $square}]
set taken_area [expr {[union_area [concat $macro_rects $blockage_rects]] / $square}]
set free_area [expr {$core_area - $taken_area}]
set cell_area [expr {$cell_area / $square}]

puts $report "Utilization of $level from $def_file\n"
puts $report [format "core                  %10.1f um2  %.3f x %.3f um" $core_area [um [$core dx]] [um [$core dy]]]
puts $report [format "macros and blockages  %10.1f um2  %d macros, %d lanes, %d hard blockages" $taken_area \
  [llength $macros] [llength $lanes] [llength $blockage_rects]]
puts $report [format "free core             %10.1f um2" $free_area]
puts $report [format "standard cells        %10.1f um2  %d cells, taps included" $cell_area $cells]
puts $report [format "utilization           %10.1f %%    of the free core" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "with macros           %10.1f %%    cells and macros over the whole core" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$soft_blockages} {
  puts $report "soft or partial blockages left in the free core: $soft_blockages"
}
if {$level eq "lane"} {
  source $::env(FLOW_DIR)/lane/config.tcl
  puts $report [format "\nThe plan sizes the lane core at %.0f%% with cells and macros at the floorplan and\
    \nnames no bound for the placed or routed lane, so neither figure is judged." [expr {100.0 * $target_utilization}]]
  finish
}
puts $report "\nThe plan gives the top no utilization figure, so it is not judged."

# LANE CHANNELS
source $::env(FLOW_DIR)/sgw/config.tcl
puts $report ""
set rows {}
foreach lane $lanes {
  dict lappend rows [[$lane getBBox] yMin] $lane
}
if {[dict size $rows] != 2 || [llength $lanes] != 8} {
  result lanes 0 "[llength $lanes] lanes in [dict size $rows] rows, planned 8 in 2"
}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result "channel [$west getName] [$east getName]" [expr {$gap > 0 && $gap <= $max_lane_channel}] \
      [format "%.3f um, planned %.0f um, at most %.0f um" $gap $lane_channel $max_lane_channel]
  }
}

# MACRO CHANNELS
# A macro's pins face west in R0 and MX and east in MY and R180. Two pin
# edges that face each other need the pin channel, and the backs of two
# pairs the pair gap. The plan has no figure for a pin edge facing a back.
set tolerance 0.06
proc pins_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}
set macro_rows {}
foreach macro $macros {
  set box [$macro getBBox]
  dict lappend macro_rows [list [$box yMin] [$box yMax]] $macro
}
dict for {span row} $macro_rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set names "[string map {\\ ""} [$west getName]] [string map {\\ ""} [$east getName]]"
    if {[pins_east $west] && ![pins_east $east]} {
      result "pin_channel $names" [expr {$gap >= $pin_channel - $tolerance}] \
        [format "%.3f um between facing pin edges, planned %.1f um" $gap $pin_channel]
    } elseif {![pins_east $west] && [pins_east $east]} {
      result "pair_gap $names" [expr {$gap >= $pair_gap - $tolerance}] \
        [format "%.3f um between the backs of two pairs, planned %.1f um" $gap $pair_gap]
    } else {
      puts $report [format "INFO macro_gap %s: %.3f um, a pin edge facing a back, no figure in the plan" $names $gap]
    }
  }
}
finish
