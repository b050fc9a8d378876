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
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -latency_as_skew -no_tree_balance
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
estimate_parasitics -placement

# DIVIDED CLOCK PHASE
# Buffers at the root of each divided tree bring the mean of its registers,
# the lanes' included, to its insertion delay target.
source $::env(LANE_LATENCY)
proc domain_mean {clock} {
  global lane_latency lane_registers
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      if {[get_property [get_lib_cells -of_objects $cell] name] ne "sgw_lane" || [get_name $pin] ne $clock} {
        continue
      }
      set lane_pins [dict get $lane_registers [get_name $pin]]
      set arrival [expr {[get_property $pin arrival_max_rise] + [dict get $lane_latency [get_name $pin]]}]
      set total [expr {$total + $lane_pins * $arrival}]
      incr count $lane_pins
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

# CLK TRUNK DELAY
# Buffers between the mux and the tree bring the clk mean to its target,
# ahead of the divider registers, which keep the early tap.
set trunk_head [lindex [lsearch -all -inline -not [lmap iterm [$clk_root getITerms] {
  expr {[[$iterm getInst] getName] eq $clk_mux_instance ? "" : [$iterm getInst]}
}] ""] 0]
set clk_mux_location [[$block findInst $clk_mux_instance] getLocation]
set added 0
while {[domain_mean clk] < $clk_latency - $clk_latency_tolerance && $added < $clk_trunk_max_buffers} {
  set head_pin "[$trunk_head getName]/[[lindex [lsearch -all -inline -not [lmap iterm [$trunk_head getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getMTerm] : ""}
  }] ""] 0] getName]"
  set trunk_head [insert_buffer -load_pins [list $head_pin] -buffer_cell $clk_trunk_buffer \
    -location [list [um [lindex $clk_mux_location 0]] [um [lindex $clk_mux_location 1]]] -buffer_name clk_trunk]
  set trunk_head [$block findInst [get_full_name $trunk_head]]
  incr added
  estimate_parasitics -placement
}
puts [format "CTS clk: %d trunk buffers, domain mean %.1f ps" $added [domain_mean clk]]

foreach {clock mux} [list clk_h $clk_h_mux_instance clk_q $clk_q_mux_instance] {
  set root [[[$block findInst $mux] findITerm Y] getNet]
  set mux_location [[$block findInst $mux] getLocation]
  set added 0
  while {[domain_mean $clock] < $divided_latency - $divided_latency_tolerance && $added < $divided_max_buffers} {
    insert_buffer -net [$root getName] -buffer_cell $divided_delay_buffer \
      -location [list [um [lindex $mux_location 0]] [um [lindex $mux_location 1]]] -buffer_name ${clock}_phase
    incr added
    estimate_parasitics -placement
  }
  puts [format "CTS %s: %d phase buffers, domain mean %.1f ps" $clock $added [domain_mean $clock]]
}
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
clock_summary $reports/4_cts_timing.rpt "Setup and hold after the clock tree, both corners, placement parasitics"

# SAVE
write_db $::env(RESULTS_DIR)/4_cts.odb
