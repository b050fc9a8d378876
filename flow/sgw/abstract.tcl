source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

# The chip sees the walker as a block: every layer that it uses is blocked
# whole, and its supply pins are the M7 straps.
read_db $::env(RESULTS_DIR)/6_final.odb
set lef $::env(VIEWS_DIR)/sgw.lef
write_abstract_lef -bloat_occupied_layers $lef

# RESERVED M7 TRACKS
# The abstract blocks M7 whole, which would shut the chip out of the tracks
# that the floorplan keeps free for its buses. The M7 blockage is therefore
# written over the kept stretches only, found from the layout's own
# reservation blockages. Each kept stretch ends a wire spacing short of the
# reserved one, on the edge of the first and last kept wire, so that a chip
# wire on the outer reserved track keeps its spacing.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [um [expr {[$m7 getPitch] - [$m7 getWidth]}]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set reserved [lsort -real -index 0 $reserved]
set kept {}
set start 0.0
foreach stretch $reserved {
  lassign $stretch x0 x1
  if {$x0 - $spacing > $start} {
    lappend kept [list $start [expr {$x0 - $spacing}]]
  }
  set start [expr {$x1 + $spacing}]
}
if {$start < $die_width} {
  lappend kept [list $start $die_width]
}

# SUPPLY PINS
# The abstract also makes pins of the rail and strap ends that touch the
# die's edge on M1, M2 and M6. The chip joins the block on its M7 straps
# alone, so only their shapes stay in the supply pins.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set supply_pins {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    lappend supply_pins $pin
  }
}

set written {}
set in_obs 0
set in_supply 0
set skip_layer 0
set dropped 0
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set in_supply [expr {$pin in $supply_pins}]
    set skip_layer 0
  } elseif {$in_supply && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set in_supply 0
  }
  if {$in_supply && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> pin_layer]} {
    set skip_layer [expr {$pin_layer ne "M7"}]
  } elseif {$in_supply && [regexp {^\s*END\s*$} $line]} {
    set skip_layer 0
  }
  if {$in_supply && $skip_layer} {
    if {[regexp {^\s*RECT\s} $line]} {
      incr dropped
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend written $line
    continue
  }
  if {$in_obs && $layer eq "M7" && [llength $reserved] && [regexp {^(\s*)RECT\s} $line -> indent]} {
    foreach stretch $kept {
      lappend written [format "%sRECT  %.3f 0 %.3f %.3f ;" $indent {*}$stretch $die_height]
    }
    incr replaced
    continue
  }
  lappend written $line
}
set file [open $lef w]
puts -nonewline $file [join $written "\n"]
close $file
if {[llength $reserved] && $replaced != 1} {
  error "ABSTRACT expected one M7 blockage in $lef, found $replaced"
}
puts "ABSTRACT M7 blocked over [llength $kept] kept stretches, open over [llength $reserved] reserved ones"
puts "ABSTRACT $dropped supply pin shapes below M7 left out of [join $supply_pins {, }]"
