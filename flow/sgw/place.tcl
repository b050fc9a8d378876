source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/stitch.tcl
source $::env(FLOW_DIR)/sgw/config.tcl
set_thread_count $::env(THREADS)

read_libraries
if {[file exists $::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
} else {
  puts "WARNING: no lane timing view, paths into and out of the lanes are untimed"
}
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# The lane pins' budgets bound the timing-driven placement and the repairs
# below (flow/sgw/lane_budgets.tcl).
source $::env(FLOW_DIR)/sgw/lane_budgets.tcl
apply_lane_budgets
# Scan flops are in the netlist by now, so repair may size them.
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# UNIT REGIONS
# The column copies of the response and squash registers sit between the
# lane pair that they feed, and the muxes and dividers at the clock center.
# Regions are inclusive: their members stay inside and other cells may
# enter. They are made here because the scan swap drops group members.
set block [ord::get_db_block]
set columns {}
set band_y0 0
set band_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgw_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend columns [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set columns [lsort -real $columns]
set center_x [um [expr {[[$block getDieArea] xMax] / 2}]]

proc add_region {name x0 x1 y0 y1 pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] $y0 [dbu $x1] $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    $group addInst $inst
    incr count
  }
  puts "REGION $name: $count instances of $pattern"
}

if {$column_regions} {
  foreach x $columns index {0 1 2 3} {
    add_region column_$index [expr {$x - $column_half_width}] [expr {$x + $column_half_width}] \
      $band_y0 $band_y1 [format $column_pattern $index]
  }
}
add_region clock_center [expr {$center_x - $clock_half_width}] [expr {$center_x + $clock_half_width}] \
  $band_y0 $band_y1 $clock_pattern

# GLOBAL PLACEMENT
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set place_seed $::env(PLACE_SEED)
}
tool_global_placement $place_seed -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# The top's own registers form its chains, and the lanes keep theirs.
# scan_en stays free of don't-touch, so that repair_design builds its tree
# to the lanes' pins and the top's loads.
stitch_scan_chains $scan_chains $scan_first_bit $scan_register_pattern $scan_clock_order \
  $scan_sync_first $scan_lockup_cell $scan_out_gate $::env(RESULTS_DIR)/scan_chains.txt
connect_clock_gates $scan_gate_pattern
# Chain-end gates at their ports, scan_en's leaves and buffers on outputs
# that logic drives (flow/sgw/scan_tree.tcl).
source $::env(FLOW_DIR)/sgw/scan_tree.tcl
place_chain_end_gates
place_scan_enable_leaves $scan_enable_leaf_cell $scan_enable_leaf_bin $scan_enable_leaf_loads
buffer_logic_outputs $port_buffer_cell
# The lockup latches, chain-end buffers, scan enable leaves and output
# buffers are new instances: join their supply pins to the grid's nets.
global_connect

# The router's own settings for the repairs below come from the make line.
# They may add options to repair_design (repair_design_args).
set repair_design_args {}
if {[info exists ::env(PLACE_REPAIR_TCL)] && $::env(PLACE_REPAIR_TCL) ne ""} {
  source $::env(PLACE_REPAIR_TCL)
}

# PORT BUFFERS
# Every input port that switches gets a buffer of its own, at its pin, and
# the repair below grows the port's tree from it: the fourth layout had 131
# input ports meeting logic with no buffer between (sign-off's electrical
# check). Constant ports and clocks get none.
buffer_ports -inputs -buffer_cell $port_buffer_cell

# REPAIR AND LEGALIZATION
# scan_mode is held by case analysis in the functional SDC, and repair left
# the net of a port under case analysis alone: it reached the eight lanes
# unbuffered, with a 2.25 ns slew at sign-off, even with its case lifted for
# the repair. Its case is still lifted here, and the make line's settings
# have the repair buffer it; the SDC is read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design {*}$repair_design_args
read_sdc $::env(SDC_FILE)
apply_lane_budgets
report_scan_enable
detailed_placement

# TIMING REPAIR
# The placed WNS is this stage's result, so setup is repaired here on
# placement parasitics. The stages after the clock tree repair again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

set summary [open $reports/3_place_timing.rpt w]
puts $summary "Setup at SS with placement parasitics\n"
foreach clock_name {clk clk_h clk_q pclk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts $summary [format "CLOCK %-6s missing from the SDC" $clock_name]
    continue
  }
  set paths [find_timing_paths -path_delay max -path_group $clock_name \
    -group_path_count 1000000 -endpoint_path_count 1]
  set wns inf
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set period [get_property $clock period]
  if {$wns == inf} {
    puts $summary [format "CLOCK %-6s period %7.1f ps  no timed endpoint" $clock_name $period]
    continue
  }
  puts $summary [format "CLOCK %-6s period %7.1f ps  WNS %7.1f ps (%+5.1f%% of period)  TNS %10.1f ps  failing %5d of %d endpoints" \
    $clock_name $period $wns [expr {100.0 * $wns / $period}] $tns $failing [llength $paths]]
}

# Failing endpoints by the units at both ends of their worst path. A unit
# is the first level of the instance name, so a lane is u_lane_N. The
# distance is between the two pins, in um.
proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return [regsub {^(u_lane)_\d+$} $unit {\1}]
  }
  return port
}

proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $groups $key]} {
    lassign [pin_location $start] x0 y0
    lassign [pin_location $end] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    dict set groups $key [list [get_property $path slack] 0 $distance \
      [get_full_name $start] [get_full_name $end]]
  }
  set entry [dict get $groups $key]
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  dict set groups $key $entry
}
puts $summary "\nFailing endpoints by unit, with the worst path of each group"
puts $summary [format "%-36s %9s %9s %9s  %s" "start -> end" "WNS ps" endpoints "distance" "worst path"]
dict for {key entry} $groups {
  lassign $entry slack count distance start end
  puts $summary [format "%-36s %9.1f %9d %9.1f  %s -> %s" $key $slack $count $distance $start $end]
}
close $summary
set summary [open $reports/3_place_timing.rpt]
puts [read $summary]
close $summary

# SAVE
set results $::env(RESULTS_DIR)
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_cell] $results/3_place.v
