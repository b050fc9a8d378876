source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set_thread_count $::env(THREADS)

# One corner a session, as sign-off times it: port budgets count from the
# mean clock arrival of the corner at hand, which a session with both
# corners gives only about. The SDC follows the extraction for the same
# reason. CORNER SS_FF loads both corners, for a hold repair at FF that
# keeps setup at SS: alone at FF, the top's 1,443 hold buffers left setup at
# SS 151 ps short.
set corner $::env(CORNER)
if {$corner eq "SS_FF"} {
  read_corner_libraries
} else {
  read_libraries
}
read_db $::env(ECO_INPUT)
source $::env(SET_RC_TCL)
tool_extract_for_timing $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set reports $::env(REPORTS_DIR)
# A session in shift mode is named after it, beside the corner.
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : $corner}]

# REPAIR ON EXTRACTED PARASITICS
# A level whose detailed route has not closed (routed_repair 0 in its config)
# skips the repair: each repair reroutes, and the router's violations would
# only grow. Its route is then unchanged, and so is the route's DRC report.
# A shift-mode session (ECO_TAG shift_*) repairs hold alone: its setup has
# nanoseconds to spare, and its slew repair put chains of buffers on the
# top's functional paths, which then missed setup by 295 ps at SS. The
# session with both corners pads only the ends that miss hold.
if {[string match shift* $tag]} {
  set policy hold_only
} elseif {$corner eq "SS_FF"} {
  set policy missed_hold
} else {
  set policy all
}

# A level with lane pin budgets bounds its functional repairs by them
# (flow/sgw/lane_budgets.tcl), hold only where the fast corner is loaded.
# They are budgets of the functional mode, so the shift sessions go without.
if {![string match shift* $tag] && [info exists lane_budget_bound] && $lane_budget_bound} {
  source $::env(FLOW_DIR)/sgw/lane_budgets.tcl
  apply_lane_budgets [expr {$corner eq "SS_FF"}]
}

# The flow's shift sessions read port budgets from a mean that sign-off
# takes over another set of registers, so a level may ask more hold there
# (routed_shift_hold_margin).
set hold_margin $routed_hold_margin
if {[string match shift* $tag] && [info exists routed_shift_hold_margin]} {
  set hold_margin $routed_shift_hold_margin
}

# Repair leaves the nets of a port under case analysis as they are, and
# sign-off checks their slew all the same. In the session that repairs
# everything, a level's slew_ports are freed for the slew repair, and their
# paths stay untimed, as every mode holds them.
if {$policy eq "all" && [info exists slew_ports]} {
  unset_case_analysis [get_ports $slew_ports]
  set_false_path -from [get_ports $slew_ports]
}
# A level may keep part of each slew limit in hand (routed_slew_margin, in
# percent), where sign-off's extraction reads slews a little above the flow's.
set slew_margin [expr {[info exists routed_slew_margin] ? $routed_slew_margin : 0}]
if {![info exists routed_repair] || $routed_repair} {
  tool_routed_repair $routed_setup_margin $hold_margin $::env(RCX_RULES) \
    $reports/5_eco_${tag}_drc.rpt $policy $slew_margin
  tool_check_wiring
} else {
  puts "ECO $tag: no repair, the route stays as it is"
  file copy -force $reports/5_route_drc.rpt $reports/5_eco_${tag}_drc.rpt
}

# REPORT
tool_extract_for_timing $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
clock_summary $reports/5_eco_${tag}_timing.rpt "Setup and hold at $corner ($tag) on extracted parasitics after the ECO"

# SAVE
write_db $::env(ECO_OUTPUT)
