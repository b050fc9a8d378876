source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set_thread_count $::env(THREADS)

# One corner a session, as sign-off times it: port budgets count from the
# mean clock arrival of the corner at hand, which a session with both
# corners does not give. The SDC follows the extraction for the same reason.
read_libraries
read_db $::env(ECO_INPUT)
source $::env(SET_RC_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set reports $::env(REPORTS_DIR)
set corner $::env(CORNER)
# A session in shift mode is named after it, beside the corner.
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : $corner}]

# REPAIR ON EXTRACTED PARASITICS
# A level whose detailed route has not closed (routed_repair 0 in its config)
# skips the repair: each repair reroutes, and the router's violations would
# only grow. Its route is then unchanged, and so is the route's DRC report.
if {![info exists routed_repair] || $routed_repair} {
  repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $reports/5_eco_${tag}_drc.rpt]
  check_wiring
} else {
  puts "ECO $tag: no repair, the route stays as it is"
  file copy -force $reports/5_route_drc.rpt $reports/5_eco_${tag}_drc.rpt
}

# REPORT
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
clock_summary $reports/5_eco_${tag}_timing.rpt "Setup and hold at $corner ($tag) on extracted parasitics after the ECO"

# SAVE
write_db $::env(ECO_OUTPUT)
