lassign $argv source target
set in [open $source]
set out [open $target w]
set nets 0
set inside 0
while {[gets $in line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set inside 1
    incr nets
  }
  # The reader refuses a file without nets, so the first one stays.
  if {!$inside || $nets == 1} {
    puts $out $line
  }
  if {$inside && [string match {\*END*} $line]} {
    set inside 0
  }
}
close $in
close $out
if {$nets < 2} {
  puts stderr "too few nets in $source"
  exit 1
}
puts "$target: $source with [expr {$nets - 1}] of its $nets nets left out"
