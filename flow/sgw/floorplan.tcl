source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/sgw/config.tcl
set_thread_count $::env(THREADS)

read_libraries
read_physical_libraries
read_lef $::env(LANE_LEF)
if {[file exists $::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
} else {
  puts "WARNING: no lane timing view, paths into and out of the lanes are untimed"
}
read_verilog $::env(NETLIST)
link_design sgw
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000) / 1000.0}]
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

# PLACEMENT GRID
# Lanes go on a grid common to the sites and to the vertical tracks of the
# lane's pins (M3, M5), so that every lane pin lands on a top track.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set grid_nm [$site getWidth]
foreach layer $lane_pin_layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set a $grid_nm
  set b $pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set grid_nm [expr {$grid_nm / $a * $pitch}]
}
set grid_x [um $grid_nm]

# DIE
# The die follows from the lane outline, the channels, the band and the edge
# strips. Lanes in a row keep one pitch, so every channel is the same.
set lanes [instances_of sgw_lane]
if {[llength $lanes] != 8} {
  error "expected 8 sgw_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

set lane_x0 [snap_up $edge_strip $grid_x]
set lane_pitch [snap_up [expr {$lane_width + $lane_channel}] $grid_x]
set die_width [snap_up [expr {$lane_x0 + 3 * $lane_pitch + $lane_width + $edge_strip}] $grid_x]
set south_y [snap_up $edge_strip $row_height]
set band_y0 [expr {$south_y + $lane_height}]
set north_y [snap_up [expr {$band_y0 + $band_height}] $row_height]
set band_y1 $north_y
set die_height [snap_up [expr {$north_y + $lane_height + $edge_strip}] $row_height]
set center_x [snap [expr {$die_width / 2.0}] $site_width]
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]

# The core leaves one row free at the bottom and the top, so the outer rails
# stay inside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site_name
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, lane %.3f x %.3f um, lane pitch %.3f um, channel %.3f um, band %.3f to %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}] $band_y0 $band_y1]

# LANES
# South row in R0 and north row in MX, so the inner edge of every lane, which
# carries all its pins, faces the band.
foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$lane_x0 + $column * $lane_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# BAND MACROS
# Every band macro has its pins on its west edge. Pairs stand back to back,
# the west one mirrored, so two pin edges face each other across one
# pin-access channel. The tag array ends west of the clock center and the
# ORT starts east of it, with room between for the snoop and response logic.
proc pairs_width {insts} {
  global pin_channel pair_gap
  set total [expr {-$pair_gap}]
  foreach {west east} $insts {
    set total [expr {$total + [um [[$west getMaster] getWidth]] + [um [[$east getMaster] getWidth]] \
      + $pin_channel + $pair_gap}]
  }
  return $total
}

proc place_pairs {insts x y} {
  global pin_channel pair_gap grid_x row_height
  set y [snap $y $row_height]
  foreach {west east} $insts {
    set width [um [[$west getMaster] getWidth]]
    set x [snap $x $grid_x]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    set x_east [snap [expr {$x + $width + $pin_channel}] $grid_x]
    place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    set x [expr {$x_east + $width + $pair_gap}]
  }
}

set tag_macros [instances_of $tag_macro]
set ort_macros [instances_of $ort_macro]
if {[llength $tag_macros] != 16 || [llength $ort_macros] != 4} {
  error "expected 16 tag array and 4 ORT macros, found [llength $tag_macros] and [llength $ort_macros]"
}
set tag_height [um [[[lindex $tag_macros 0] getMaster] getHeight]]
set ort_height [um [[[lindex $ort_macros 0] getMaster] getHeight]]
place_pairs $tag_macros [expr {$center_x - $center_gap - [pairs_width $tag_macros] - $grid_x}] \
  [expr {$band_mid - $tag_height / 2.0}]
place_pairs $ort_macros [expr {$center_x + $center_gap}] [expr {$band_mid - $ort_height / 2.0}]

# M7 RESERVATION
# The chip routes its own buses on a third of the M7 tracks. Of every 78
# tracks the first 26 go to the chip. A blockage edge lies half a wire width
# beyond its outer track, so the neighbouring tracks stay usable.
set m7 [$tech findLayer M7]
set m7_pitch [um [$m7 getPitch]]
set m7_grid [$block findTrackGrid $m7]
set m7_offset [um [lindex [$m7_grid getGridX] 0]]
set m7_half_width [expr {[um [$m7 getWidth]] / 2.0}]
set m7_tracks [llength [$m7_grid getGridX]]
for {set track 0} {$track < $m7_tracks} {incr track $m7_period} {
  set last [expr {min($track + $m7_reserved, $m7_tracks) - 1}]
  set x0 [expr {max($m7_offset + $track * $m7_pitch - $m7_half_width, 0)}]
  set x1 [expr {min($m7_offset + $last * $m7_pitch + $m7_half_width, $die_width)}]
  odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu $x1] [dbu $die_height]
}

# PINS
# CXL.cache enters on the north edge and queue manager and DMA on the south
# edge, both on M7 over the lanes. Clocks, resets, APB and scan enter on the
# west edge within the band.
set north_pins {}
set south_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {list patterns} [list north_pins $north_ports south_pins $south_ports west_pins $west_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $list
      }
    }
  }
  if {$side eq ""} {
    error "port $name has no planned edge"
  }
  lappend $side $name
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" [expr {$band_y0 + 1}] [expr {$band_y1 - 1}]]

set excludes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  foreach side {top bottom} {
    lappend excludes -exclude [format "%s:%.3f-%.3f" $side [um [$box xMin]] [um [$box xMax]]]
  }
}
place_pins -hor_layers $west_layers -ver_layers [lsort -unique [concat $north_layers $south_layers]] {*}$excludes
puts "pins: [llength $north_pins] north, [llength $south_pins] south, [llength $west_pins] west"

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TAPS
# Rows stay in the band, channels and edge strips, a micron clear of every
# macro.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $::env(FLOW_DIR)/sgw/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
