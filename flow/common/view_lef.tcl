set design $::env(DESIGN)
set view $::env(VIEW_FILE)
set out_dir $::env(CHECK_DIR)
file delete -force $out_dir/${design}_lef.txt $out_dir/${design}_lef.pins

proc finish {line} {
  global out_dir design
  set result [open $out_dir/${design}_lef.txt w]
  puts $result $line
  puts $line
  close $result
  exit 0
}

# READ
read_lef -tech $::env(TECH_LEF)
if {[catch {read_lef -library $view} message]} {
  finish "VIEW lef $view: FAIL (read: [string trim $message])"
}

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  finish "VIEW lef $view: FAIL (no macro $design)"
}

# PINS AND BLOCKAGES
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set signal_pins {}
set supply_pins {}
set empty_pins {}
set signal_layers {}
set supply_layers {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  if {$supply} {
    lappend supply_pins $name
  } else {
    lappend signal_pins $name
  }
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set [expr {$supply ? "supply_layers" : "signal_layers"}] [$layer getName] 1
      }
    }
  }
  if {!$shapes} {
    lappend empty_pins $name
  }
}
# A routing layer blocked over part of the outline only is named with its
# share, such as the top's M7 with the chip's tracks left open.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    set area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
    dict set blocked [$layer getName] [expr {[dict exists $blocked [$layer getName]] ? \
      [dict get $blocked [$layer getName]] + $area : $area}]
  }
}
set blocked_text [lmap name [lsort [dict keys $blocked]] {
  set share [expr {100.0 * [dict get $blocked $name] / ($width * $height)}]
  expr {$share > 99.99 ? $name : [format "%s (%.1f%%)" $name $share]}
}]

set file [open $out_dir/${design}_lef.pins w]
puts $file [join [lsort $signal_pins] "\n"]
close $file

set line [format "(macro %s, %.3f x %.3f um, %d signal pins on %s, %d supply pins on %s, blockages on " \
  $design $width $height [llength $signal_pins] [join [lsort [dict keys $signal_layers]] " "] \
  [llength $supply_pins] [join [lsort [dict keys $supply_layers]] " "]]
append line [join $blocked_text " "]
if {[llength $empty_pins]} {
  append line ", [llength $empty_pins] pins without a shape: [lrange $empty_pins 0 4]"
}
append line ")"
set ok [expr {$width > 0 && $height > 0 && [llength $signal_pins] && [llength $supply_pins] >= 2
              && ![llength $empty_pins]}]
finish "VIEW lef $view: [expr {$ok ? "PASS" : "FAIL"}] $line"
