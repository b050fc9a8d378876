lassign $argv source target
set in [open $source]
set out [open $target w]
set swapped 0
while {[gets $in line] >= 0} {
  incr swapped [regsub -all {(_ASAP7_75t_)(R|L)(\s)} $line {\1SL\3} line]
  puts $out $line
}
close $in
close $out
if {$swapped == 0} {
  puts stderr "no RVT or LVT cell in $source"
  exit 1
}
puts "$target: $swapped RVT and LVT cells of $source turned SLVT"
