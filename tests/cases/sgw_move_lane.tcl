lassign $argv source target
set in [open $source]
set out [open $target w]
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*- u_lane_1 sgw_lane .*\( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set line "$head[expr {$x + 2000}] $y$tail"
    incr moved
  }
  puts $out $line
}
close $in
close $out
if {$moved != 1} {
  puts stderr "u_lane_1 not found in $source"
  exit 1
}
