source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
set_thread_count $::env(THREADS)

# Timing of a routed database at one corner, on a fresh extraction.
read_libraries
read_db $::env(REPORT_INPUT)
source $::env(SET_RC_TCL)
tool_extract_for_timing $::env(RCX_RULES)
# The SDC follows the parasitics, so that the port budgets count from the
# mean arrival on extracted wires, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set name $::env(REPORT_NAME)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/${name}_hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/${name}_setup.rpt
clock_summary $::env(REPORTS_DIR)/${name}_timing.rpt "Setup and hold at $::env(CORNER) on extracted parasitics"
