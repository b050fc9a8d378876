source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/common/crossing.tcl
source $::env(FLOW_DIR)/lane/config.tcl
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# Clock wires go on M5 and M6, which have a third of the platform's
# estimate for clock wire resistance.
set_wire_rc -clock -layer M5

# CROSSING REGISTERS
# clk registers on a path to or from a clk_q register are clocked late on
# their own leaf branches, so that each crossing pair stands closer to the
# clk_q tree, which arrives later at the lane pin.
set crossing [crossing_clock_pins clk {clk_q} plain_pins]
set crossing_pins [dict keys $crossing]
set clk_q_pins [lmap pin [all_registers -clock clk_q -edge_triggered -clock_pins] {get_full_name $pin}]

proc build_tree {late_pins} {
  global cts_root_buffer cts_buffers cts_max_skew cts_cluster_size
  foreach {delay pins} $late_pins {
    if {[llength $pins]} {
      set_clock_latency $delay [get_pins $pins]
    }
  }
  tool_clock_tree $cts_max_skew 1 -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# TREE
build_tree [list $crossing_delay $crossing_pins]
puts [format "CTS mean insertion %.1f ps on clk, %.1f ps on clk crossings, %.1f ps on clk_q" \
  [mean_arrival $plain_pins] [mean_arrival $crossing_pins] [mean_arrival $clk_q_pins]]

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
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
clock_summary $reports/4_cts_timing.rpt "Setup and hold at SS after the clock tree, placement parasitics"

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb
