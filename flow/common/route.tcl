source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# A little overflow left by the global router goes on to the detailed
# router, which usually takes it; the congestion report lists it.
global_route -allow_congestion -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
# A level with lane pin budgets bounds its repairs by them
# (flow/sgw/lane_budgets.tcl); the summary below then includes the bounds.
if {[info exists lane_budget_bound] && $lane_budget_bound} {
  source $::env(FLOW_DIR)/sgw/lane_budgets.tcl
  apply_lane_budgets 1
}
clock_summary $reports/5_global_route_timing.rpt "Setup and hold at SS after global routing, before repair"

# ROUTE_STOP=global ends the stage here, to judge a floorplan or placement
# at global route.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  write_db $::env(RESULTS_DIR)/5_global_route.odb
  exit
}

# REPAIR ON GLOBAL ROUTES
# A level sets global_route_repair 0 to skip it (it follows routed_repair
# where it is not set): on the top's early detours repair ran for over half
# an hour from -1.4 ns and fixed nothing that the next route would keep.
# global_route_repair_design 0 leaves out repair_design.
if {![info exists global_route_repair]} {
  set global_route_repair [expr {![info exists routed_repair] || $routed_repair}]
}
if {$global_route_repair} {
  if {![info exists global_route_repair_design] || $global_route_repair_design} {
    repair_design
  }
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  clock_summary $reports/5_global_route_repaired.rpt "Setup and hold at SS after repair on global routes"
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this check has
# nothing to measure. It runs to show that.
check_antennas -report_file $reports/5_antenna.rpt

# DETAILED ROUTE
# A level may cap the router's passes (droute_end_iter in its config), so that
# a route that does not close still ends in a layout.
set route_args {}
if {[info exists droute_end_iter]} {
  set route_args [list -droute_end_iter $droute_end_iter]
}
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 {*}$route_args
tool_check_wiring

# SAVE
write_db $::env(RESULTS_DIR)/5_route.odb
