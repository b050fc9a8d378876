source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/common/crossing.tcl
source $::env(FLOW_DIR)/sgw/config.tcl
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# CROSSING REGISTERS
# clk registers on a path to or from clk_h or clk_q are clocked late on
# their own leaf branches. The lanes do the same inside.
set crossing [crossing_clock_pins clk {clk_h clk_q} plain_pins]
set crossing_pins [dict keys $crossing]
if {[llength $crossing_pins]} {
  set_clock_latency $crossing_delay [get_pins $crossing_pins]
}

# TREE
tool_clock_tree $cts_max_skew 0 -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DIVIDERS AT THE ROOT
# The tree builder balances the divider registers with the other clk
# registers, about 650 ps down the tree, which puts the divided clocks half a
# clk cycle late. They are taken to the clk mux output, ahead of the tree.
set block [ord::get_db_block]
set clk_root [[[$block findInst $clk_mux_instance] findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {![regexp -- $divider_pattern [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $clk_root
  puts "CTS [$inst getName] moved from [$leaf getName] to [$clk_root getName]"
}
# The clk mux drives the trunk and the divider registers. As the netlist's
# AO22x1 it left 68.1 ps of slew at the clk_q divider's clock pin at TT in
# the fourth layout, against sign-off's 60 ps for ASAP7.
set clk_mux [$block findInst $clk_mux_instance]
$clk_mux swapMaster [[ord::get_db] findMaster $clk_mux_cell]
puts "CTS $clk_mux_instance is now $clk_mux_cell"
estimate_parasitics -placement

# INSERTION DELAY
# Trunk and phase buffers bring each domain's mean to its target
# (flow/sgw/latency.tcl).
source $::env(FLOW_DIR)/sgw/latency.tcl
balance_lane_pins $plain_pins placement
balance_latency placement
balance_shift_phase placement
puts [format "CTS clk domain mean %.1f ps" [domain_mean clk]]

set clk_h_pins [lmap pin [all_registers -clock clk_h -edge_triggered -clock_pins] {get_full_name $pin}]
set clk_q_pins [lmap pin [all_registers -clock clk_q -edge_triggered -clock_pins] {get_full_name $pin}]
puts [format "CTS mean insertion at top registers: %.1f ps on clk, %.1f ps on clk crossings, %.1f ps on clk_h, %.1f ps on clk_q" \
  [mean_arrival $plain_pins] [mean_arrival $crossing_pins] [mean_arrival $clk_h_pins] [mean_arrival $clk_q_pins]]
foreach lane [get_cells -quiet u_lane_*] {
  set name [get_full_name $lane]
  puts [format "CTS %s pins: clk %.1f ps, clk_q %.1f ps" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [get_property [get_pins $name/clk_q] arrival_max_rise]]
}

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# scan_en's tree is freed from its case analysis for the slew repair alone
# (slew_ports, as in the ECO).
unset_case_analysis [get_ports $slew_ports]
set_false_path -from [get_ports $slew_ports]
repair_design
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The lane pins' budgets bound the repairs (flow/sgw/lane_budgets.tcl).
source $::env(FLOW_DIR)/sgw/lane_budgets.tcl
apply_lane_budgets 1
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_design_area
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
clock_summary $reports/4_cts_timing.rpt "Setup and hold after the clock tree, both corners, placement parasitics"

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb
