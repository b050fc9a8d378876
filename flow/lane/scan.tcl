source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/lane/config.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# SCAN FLOPS
set swapped [swap_scan_flops $scan_flop_pattern $scan_tie_cell $scan_exclude]
puts "SCAN $swapped flops swapped to scan flops"
global_connect

set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
puts [format "SCAN utilization %.1f%% with taps and scan flops" \
  [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]

write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
