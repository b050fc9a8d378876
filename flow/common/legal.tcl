# MACRO LEGALITY
# Every macro lies inside the die, on the manufacturing grid, and overlaps
# no other macro. Returns {ok detail}.
proc macros_legal {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend bad "[$inst getName] unplaced"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend bad "[$inst getName] outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend bad "[$inst getName] off the manufacturing grid"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return [list [expr {[llength $macros] > 0 && [llength $bad] == 0}] \
    "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 3]"]
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a net of its own kind, and each
# supply net is one connected grid. Returns {ok detail}.
proc supplies_connected {nets} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
      }
    }
  }

  set broken {}
  foreach name $nets {
    if {[$block findNet $name] eq "NULL" || [catch {check_power_grid -net $name} ok] || !$ok} {
      lappend broken $name
    }
  }
  return [list [expr {$loose == 0 && [llength $broken] == 0}] \
    "$loose supply pins off their nets, grid faults on: [join $broken { }]"]
}
