# PORTS BY GROUP
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc base_of {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [base_of [$bterm getName]]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  set order [string compare [base_of $a] [base_of $b]]
  if {$order != 0} {
    return $order
  }
  return [expr {[bit_of $a] - [bit_of $b]}]
}

set span_pins {}
foreach {span patterns} $pin_spans {
  set names {}
  foreach pattern $patterns {
    set matched [ports_matching $pattern]
    if {$pattern eq $pin_split_bus} {
      set half [expr {[llength $matched] / 2}]
      if {[string match west_* $span]} {
        set matched [lrange $matched 0 [expr {$half - 1}]]
      } else {
        set matched [lrange $matched $half end]
      }
    }
    lappend names {*}$matched
  }
  dict set span_pins $span $names
}

set placed [concat {*}[dict values $span_pins]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1} {
    error "port $name matches $count pin groups"
  }
}

# SLOTS
# Slots are every second track: 72 nm on M3 and 96 nm on M5, or 1722 and 1291
# on the plan's 124 um edge. M3 lies under the macros' obstructions, so above
# a macro only M5 is used, which leaves M3 about 57 um (790 slots) between
# the segment buffers. M5 slots in line with an M5 strap are dropped too.
# That leaves about 1850 slots for the lane's 825 pins.
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set edge_keep [dbu $core_margin]

set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] >= [$core yMax] - $m4_pitch} {
    lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

set strap_spans {}
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        set spacing [[$wire getTechLayer] getSpacing]
        lappend strap_spans [list [expr {[$wire xMin] - $spacing}] [expr {[$wire xMax] + $spacing}]]
      }
    }
  }
}

proc inside_any {x half_width spans} {
  foreach span $spans {
    if {$x + $half_width > [lindex $span 0] && $x - $half_width < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set slots {}
foreach layer_name $pin_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set index 0
  foreach x $tracks {
    if {[incr index] % $pin_min_tracks} {
      continue
    }
    if {$x < [$die xMin] + $edge_keep || $x > [$die xMax] - $edge_keep} {
      continue
    }
    if {$layer_name ni $pin_layers_over_macros && [inside_any $x $half_width $macro_spans]} {
      continue
    }
    if {$layer_name eq "M5" && [inside_any $x $half_width $strap_spans]} {
      continue
    }
    lappend slots [list $x $layer_name]
  }
}
set slots [lsort -integer -index 0 $slots]

set span_slots {}
foreach slot $slots {
  set x [lindex $slot 0]
  set side [expr {$x < $centre ? "west" : "east"}]
  set part [expr {[inside_any $x 0 $macro_spans] ? "outer" : "inner"}]
  dict lappend span_slots ${side}_$part $slot
}

# PLACEMENT
# The pins of a span spread evenly over its slots. The inner spans start at
# the centre line, so the clocks take the slots next to it.
set layer_count {}
dict for {span pins} $span_pins {
  set slots [dict get $span_slots $span]
  set count [llength $pins]
  set slot_count [llength $slots]
  puts "PINS $span: $count pins on $slot_count slots"
  if {$count > $slot_count} {
    error "$count pins for $slot_count slots in $span"
  }
  if {$count == 0} {
    continue
  }
  if {$span eq "west_inner"} {
    set slots [lreverse $slots]
    set pins [lreverse $pins]
  }
  set step [expr {double($slot_count) / $count}]
  set offset [expr {[string match *_inner $span] ? 0.0 : $step / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($offset + $i * $step)}]] x layer_name
    dict incr layer_count $layer_name
    set width [um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    place_pin -pin_name [lindex $pins $i] -layer $layer_name \
      -location [list [um $x] [expr {[um [$die yMax]] - $pin_length / 2}]] \
      -pin_size [list $width $pin_length]
  }
}
dict for {layer_name count} $layer_count {
  puts "PINS $count on $layer_name"
}
