source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/common/crossing.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# FILL
# Decaps and fillers go in after the last ECO, which needs the free sites.
filler_placement $fill_cells
global_connect
check_placement -verbose

# LAYOUT
# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The GDS is streamed from the DEF by KLayout
# (merge_gds.py), with the cells' and the lanes' GDS merged in.
write_db $results/6_final.odb
write_def $results/final.def
set physical_cells [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_cells $results/6_final.v

# ROUTING
# Signal nets with two or more pins and no wire are unrouted.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set routing [open $reports/6_final_routing.rpt w]
puts $routing "UNROUTED [llength $unrouted] signal nets with two or more pins and no wire"
foreach name [lrange $unrouted 0 49] {
  puts $routing "  $name"
}
close $routing
puts "UNROUTED [llength $unrouted] signal nets"

# PARASITICS
# The extractor writes no parasitics for a layout with shorts. A level whose
# route has not closed then gets its reports from the extraction for timing
# alone, with no SPEF, and 6_final_extraction.rpt says so.
set extraction [open $reports/6_final_extraction.rpt w]
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts $extraction "EXTRACTION FAILED, no SPEF written: $message"
  puts "EXTRACTION FAILED, no SPEF written: $message"
  file delete -force $results/6_final.spef
  tool_extract_for_timing $::env(RCX_RULES)
} else {
  puts $extraction "EXTRACTION PASSED, $results/6_final.spef"
  write_spef $results/6_final.spef
  read_spef $results/6_final.spef
}
close $extraction
# The SDC is read again on the extracted wires, so that the port budgets
# count from the mean arrival there, as at sign-off.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORTS
report_design_area
report_clock_skew > $reports/6_final_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
clock_summary $reports/6_final_timing.rpt "Setup and hold at SS on extracted parasitics"

# INSERTION DELAY
# Mean latency from each clock pin to the lane's registers at SS, which the
# top's clock tree adds to its arrival at the pins.
if {$::env(LEVEL) eq "lane"} {
  set_clock_latency -source 0 [get_clocks {clk clk_q}]
  # The top's clock tree drives the clock pins, not the port budgets' BUFx2:
  # with the BUFx2, this mean came out 62 ps above the lanes' registers in
  # flat timing of the first routed top, which then clocked the lanes early.
  set_driving_cell -lib_cell $clock_pin_driver -pin Y [get_ports {clk clk_q}]
  # Nominal latency, as the plan and the clock report count it: no derates.
  unset_timing_derate
  set crossing [crossing_clock_pins clk {clk_q} plain_pins]
  set clk_pins [concat $plain_pins [dict keys $crossing]]
  set clk_q_pins [lmap pin [all_registers -clock clk_q -edge_triggered -clock_pins] {get_full_name $pin}]
  set latency [open $::env(VIEWS_DIR)/sgw_lane_latency.tcl w]
  puts $latency [format "set lane_latency {clk %.1f clk_q %.1f}" [mean_arrival $clk_pins] [mean_arrival $clk_q_pins]]
  puts $latency [format "set lane_registers {clk %d clk_q %d}" [llength $clk_pins] [llength $clk_q_pins]]
  close $latency
  puts [format "LATENCY clk %.1f ps (plain %.1f, crossings %.1f), clk_q %.1f ps" [mean_arrival $clk_pins] \
    [mean_arrival $plain_pins] [mean_arrival [dict keys $crossing]] [mean_arrival $clk_q_pins]]
}
