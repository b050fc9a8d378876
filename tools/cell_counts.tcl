set file [open [lindex $argv 0]]
set lines [split [read $file] \n]
close $file

set cells 0
set macros 0
set flops 0
set gates 0
set buffers 0
set ties 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach line $lines {
  if {[llength $line] < 2} continue
  lassign $line count cell each
  if {$each eq ""} { set each 0.0 }
  if {[string match fake* $cell] || [string match sgw_lane* $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $count * $each}]
    continue
  }
  incr cells $count
  set area [expr {$area + $count * $each}]
  switch -glob $cell {
    DFF* - SDF* { incr flops $count }
    ICG* { incr gates $count }
    BUF* - HB* { incr buffers $count }
    TIE* { incr ties $count }
  }
  if {[string match *_SL $cell]} { incr slvt $count }
}

puts [format "%-28s %8d" "cells" $cells]
puts [format "%-28s %8d" "logic cells" [expr {$cells - $buffers - $ties}]]
puts [format "%-28s %8d" "flops" $flops]
puts [format "%-28s %8d" "clock gates" $gates]
puts [format "%-28s %8d" "buffers" $buffers]
puts [format "%-28s %8d" "ties" $ties]
puts [format "%-28s %8d" "macros and partitions" $macros]
puts [format "%-28s %8.1f" "SLVT share of cells (%)" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts [format "%-28s %8.1f" "cell area (um2)" $area]
puts [format "%-28s %8.1f" "macro area (um2)" $macro_area]
