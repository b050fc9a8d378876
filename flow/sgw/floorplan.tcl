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
# pin-access channel. The tag array ends west of the clock center. The ORT
# stands at the east end of the band, beyond the last column copy, so that no
# band bus passes it: placed beside the clock center, its 33.6 um macros left
# the response bus 10 um of the band, and global routing overflowed there.
proc pairs_width {insts} {
  global pin_channel pair_gap
  set total [expr {-$pair_gap}]
  foreach {west east} $insts {
    set total [expr {$total + [um [[$west getMaster] getWidth]] + [um [[$east getMaster] getWidth]] \
      + $pin_channel + $pair_gap}]
  }
  return $total
}

# A macro's M4 pins lie on the M4 tracks only when its origin is on both the
# row grid and the M4 pitch. Off that grid the router found no access point
# for any pin of the ORT.
set m4_pitch_nm [[$tech findLayer M4] getPitch]
set row_nm [$site getHeight]
set a $row_nm
set b $m4_pitch_nm
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set macro_grid_y [um [expr {$row_nm / $a * $m4_pitch_nm}]]

# A macro's M4 pins are also kept clear of the M5 tracks. Where an M5 track
# crossed the pins of the ORT's R0 register files, the router reached them
# by a V4 via at the pin centre, whose M4 landing and area patch reached the
# register file's own supply stripe 0.024 um inside the pin edge: 618 of the
# fourth routed layout's 799 violations and the LVS shorts of VDD and VSS to
# their signals (design review, row 17). The mirrored macros, whose pins no
# M5 track crosses, were reached on M4 from the channel without a fault.
# Such a macro moves east until its pin centres lie midway between two M5
# tracks.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch_nm [[$tech findLayer M5] getPitch]

proc pin_track_shift {master x orient} {
  global m5_origin m5_pitch_nm
  set lo ""
  set hi ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set lo [expr {$lo eq "" ? [$box xMin] : min($lo, [$box xMin])}]
        set hi [expr {$hi eq "" ? [$box xMax] : max($hi, [$box xMax])}]
      }
    }
  }
  if {$lo eq "" || $hi - $lo > $m5_pitch_nm / 2} {
    error "[$master getName]: pins are expected on one M4 column at one edge"
  }
  set width [$master getWidth]
  if {$orient eq "MY"} {
    lassign [list [expr {$width - $hi}] [expr {$width - $lo}]] lo hi
  }
  set x_nm [dbu $x]
  set first [expr {int(ceil(double($x_nm + $lo - $m5_origin) / $m5_pitch_nm))}]
  if {$m5_origin + $first * $m5_pitch_nm > $x_nm + $hi} {
    return 0.0
  }
  set center [expr {$x_nm + ($lo + $hi) / 2}]
  set phase [expr {($center - $m5_origin) % $m5_pitch_nm}]
  set shift [expr {($m5_pitch_nm / 2 - $phase + $m5_pitch_nm) % $m5_pitch_nm}]
  return [um $shift]
}

proc place_pairs {insts x y} {
  global pin_channel pair_gap grid_x macro_grid_y
  set y [snap $y $macro_grid_y]
  foreach {west east} $insts {
    set width [um [[$west getMaster] getWidth]]
    set x [snap_up $x $grid_x]
    set x [expr {$x + [pin_track_shift [$west getMaster] $x MY]}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    set x_east [snap_up [expr {$x + $width + $pin_channel}] $grid_x]
    set x_east [expr {$x_east + [pin_track_shift [$east getMaster] $x_east R0]}]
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
place_pairs $ort_macros [expr {$die_width - $edge_strip - $macro_halo - [pairs_width $ort_macros] - 4 * $grid_x}] \
  [expr {$band_mid - $ort_height / 2.0}]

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
# FREE M7 TRACKS
# North and south pins sit on M7 tracks that neither the chip's reservation
# nor a supply strap (with its spacing) takes.
set m7_width [um [$m7 getWidth]]
set pin_length 0.5                 ;# um, well above the M7 minimum area at this width
# The pin placer keeps a pin more than its spacing clear of a blockage, and
# moved each pin on the first track beside a reserved stretch one track on,
# next to its neighbour (PPL-0070). Pins keep a full pitch from blockages.
set m7_clearance $m7_pitch
set strap_reach [expr {int(ceil(($m7_strap_width / 2.0 + [um [$m7 getSpacing]] + $m7_half_width) / $m7_pitch))}]
set free_x {}
set track -1
foreach x_dbu [$m7_grid getGridX] {
  incr track
  set x [um $x_dbu]
  if {$x - $m7_half_width < $edge_strip || $x + $m7_half_width > $die_width - $edge_strip} {
    continue
  }
  set in_period [expr {$track % $m7_period}]
  if {abs($in_period - $m7_vdd_track) <= $strap_reach || abs($in_period - $m7_vss_track) <= $strap_reach} {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && $x + $m7_half_width + $m7_clearance > [um [$box xMin]] \
        && $x - $m7_half_width - $m7_clearance < [um [$box xMax]]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_x $x
  }
}

# Free M7 tracks between x0 and x1 on one edge, two tracks apart from each
# other and from the pins already placed on that edge.
proc free_tracks {x0 x1 side} {
  global free_x m7_pitch used_x
  set tracks {}
  set last -1e9
  foreach x [lsort -real -unique $free_x] {
    if {$x < $x0 || $x > $x1 || $x - $last < 2 * $m7_pitch - 1e-6} {
      continue
    }
    set taken 0
    foreach used [dict get $used_x $side] {
      if {abs($x - $used) < 2 * $m7_pitch - 1e-6} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend tracks $x
      set last $x
    }
  }
  return $tracks
}

# Places the pins, in name order so that buses keep their bit order, evenly
# over the given tracks of the north or south edge.
proc spread_pins {names tracks side label} {
  global m7_width pin_length die_height used_x
  set names [lsort -dictionary $names]
  if {[llength $names] > [llength $tracks]} {
    error "$label: [llength $tracks] free M7 tracks for [llength $names] pins"
  }
  set y [expr {$side eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list $m7_width $pin_length] \
      -force_to_die_boundary
    dict lappend used_x $side $x
    incr index
  }
  puts [format "%s pins: %d from %.1f to %.1f um, on %d free M7 tracks (%.0f%% spare)" $label [llength $names] \
    [lindex $tracks 0] [lindex $tracks end] [llength $tracks] [expr {100.0 * ([llength $tracks] - [llength $names]) / [llength $names]}]]
}

# Widens a window about its middle, a track at a time on each side, until it
# holds its pins with the spare share of the plan.
proc sized_window {count x0 x1 side limit0 limit1} {
  global m7_pitch pin_spare
  set needed [expr {int(ceil($count * (1.0 + $pin_spare)))}]
  while {[llength [set tracks [free_tracks $x0 $x1 $side]]] < $needed} {
    if {$x0 <= $limit0 && $x1 >= $limit1} {
      break
    }
    set x0 [expr {max($limit0, $x0 - $m7_pitch)}]
    set x1 [expr {min($limit1, $x1 + $m7_pitch)}]
  }
  return $tracks
}

set used_x [dict create north {} south {}]

# CXL.CACHE PINS
# Spread over the two middle columns, above the clock center's logic, and
# wider only when those run short of spare sites. Left to the pin placer,
# they gathered over a short stretch of the edge and global routing
# overflowed there six times over; spread over the whole edge, the data of
# the outer pins crossed the band's busiest section twice.
set tracks [sized_window [llength $north_pins] [expr {$lane_x0 + $lane_pitch}] \
  [expr {$lane_x0 + 2 * $lane_pitch + $lane_width}] north 0 $die_width]
spread_pins $north_pins $tracks north "CXL.cache"

# QUEUE MANAGER AND DMA PINS
# The queue manager's pins go first, around the channel between the two
# middle columns, in a window sized from their count. A lane's DMA port lies
# under its column, the south lane's west of the north lane's, so that its
# fragment bus runs straight down. The two lanes of a column share the
# column's free tracks in proportion to their pins, so that a column beside
# the queue manager moves its boundary into the half that has sites to spare.
set qm_pins [lsearch -all -inline -glob $south_pins qm_*]
set tracks [sized_window [llength $qm_pins] $center_x $center_x south 0 $die_width]
spread_pins $qm_pins $tracks south "queue manager"
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$lane_x0 + $column * $lane_pitch}]
  set lanes_pins {}
  foreach lane [list $column [expr {$column + 4}]] {
    set names {}
    foreach name $south_pins {
      if {[regexp {^dma_frag\[(\d+)\]$} $name -> bit] && $bit / $frag_width == $lane} {
        lappend names $name
      } elseif {$name in [list "dma_valid\[$lane\]" "dma_ready\[$lane\]"]} {
        lappend names $name
      }
    }
    lappend lanes_pins $lane $names
  }
  set tracks [free_tracks [expr {$x0 + 1}] [expr {$x0 + $lane_width - 1}] south]
  lassign $lanes_pins south_lane south_names north_lane north_names
  set split [expr {int(round(double([llength $tracks]) * [llength $south_names] \
    / ([llength $south_names] + [llength $north_names])))}]
  spread_pins $south_names [lrange $tracks 0 [expr {$split - 1}]] south "lane $south_lane DMA"
  spread_pins $north_names [lrange $tracks $split end] south "lane $north_lane DMA"
}
set placed 0
foreach name $south_pins {
  if {[[[$block findBTerm $name] getBPins] getPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength $south_pins]} {
  error "$placed of [llength $south_pins] south pins placed"
}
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
add_band_straps [concat $tag_macros $ort_macros] $m7_band_track
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
