source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/sgw/config.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# TRIAL ROUTE
# The check routes a copy and lists the crowded places, the worst first.
set routable [check_routability -report_file $::env(REPORTS_DIR)/3_place_congestion.rpt]
puts "ROUTABILITY [expr {$routable ? "clean" : "congested"}]"
