source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/sgw/config.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# SCAN FLOPS
# Only the top's own flops are swapped, since the lanes come hardened. The
# reset synchronizers' flops have an asynchronous clear and no scan twin, so
# the pattern leaves them out.
set swapped [swap_scan_flops $scan_flop_pattern $scan_tie_cell $scan_exclude]
puts "SCAN $swapped flops swapped to scan flops"
global_connect

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  dict incr counts [$master getName]
}
dict for {name count} $counts {
  puts [format "SCAN %-24s %6d" $name $count]
}

write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
