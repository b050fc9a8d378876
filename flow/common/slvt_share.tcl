set limit 35.0                 ;# percent of cells, at most
set lane_count 8

lassign $argv top_netlist lane_netlist

# CELL COUNTS
# Counts each netlist's instances by master. Fill, decap and tap cells carry
# no logic and are left out, should a netlist hold them.
proc count_masters {file} {
  set in [open $file]
  set counts {}
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master name]} {
      continue
    }
    if {$master in {module input output inout wire assign endmodule}} {
      continue
    }
    dict incr counts $master
  }
  close $in
  return $counts
}

proc flavours {counts} {
  set result [dict create R 0 L 0 SL 0 physical 0 other 0]
  dict for {master count} $counts {
    if {[regexp -nocase {^(TAPCELL|FILLER|FILLCELL|DECAP)} $master]} {
      dict incr result physical $count
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr result $flavour $count
    } else {
      dict incr result other $count
    }
  }
  return $result
}

set failures {}
foreach file [list $top_netlist $lane_netlist] {
  if {![file readable $file]} {
    lappend failures "missing $file"
  }
}
if {[llength $failures]} {
  puts "SLVT share: FAIL ([join $failures {; }])"
  exit 1
}

set top_counts [count_masters $top_netlist]
set lane_counts [count_masters $lane_netlist]
set lanes [expr {[dict exists $top_counts sgw_lane] ? [dict get $top_counts sgw_lane] : 0}]
if {$lanes != $lane_count} {
  lappend failures "the top holds $lanes sgw_lane instances, not $lane_count"
}
set top [flavours $top_counts]
set lane [flavours $lane_counts]

# REPORT
puts "SLVT share over standard cells, each lane counted $lane_count times\n"
puts "top   $top_netlist"
puts "lane  $lane_netlist\n"
puts [format "%-16s %9s %9s %9s %9s %8s" level RVT LVT SLVT cells SLVT]
set totals [dict create R 0 L 0 SL 0]
foreach level {top lane} copies [list 1 $lane_count] {
  set counts [set $level]
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    lappend failures "no standard cell in the $level netlist"
    continue
  }
  puts [format "%-16s %9d %9d %9d %9d %7.1f%%" $level [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
  foreach flavour {R L SL} {
    dict incr totals $flavour [expr {$copies * [dict get $counts $flavour]}]
  }
}
set cells [expr {[dict get $totals R] + [dict get $totals L] + [dict get $totals SL]}]
set share [expr {$cells ? 100.0 * [dict get $totals SL] / $cells : 0.0}]
puts [format "%-16s %9d %9d %9d %9d %7.1f%%" "block" [dict get $totals R] [dict get $totals L] \
  [dict get $totals SL] $cells $share]
puts "\nleft out: [dict get $top other] other instances at the top (lanes and SRAMs),\
  [dict get $lane other] in the lane, [expr {[dict get $top physical] + [dict get $lane physical]}]\
  fill, decap and tap cells"

if {$cells && $share > $limit} {
  lappend failures [format "%.1f%% of %d cells, above %.0f%%" $share $cells $limit]
}
if {[llength $failures]} {
  puts "SLVT share: FAIL ([join $failures {; }])"
  exit 1
}
puts [format "SLVT share: PASS (%.1f%% of %d cells, at most %.0f%%)" $share $cells $limit]
