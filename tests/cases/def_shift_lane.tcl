lassign $argv source target lane shift
set in [open $source]
set out [open $target w]
set units 1000
set moved 0
while {[gets $in line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp "^(\\s*- $lane sgw_lane .*\\( )(-?\\d+) (-?\\d+)( \\).*)\$" $line -> head x y tail]} {
    set line "$head[expr {$x + round($shift * $units)}] $y$tail"
    incr moved
  }
  puts $out $line
}
close $in
close $out
if {$moved != 1} {
  puts stderr "$lane not found in $source"
  exit 1
}
puts "$target: $lane moved $shift um east"
