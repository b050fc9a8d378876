source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/stitch.tcl
source $::env(FLOW_DIR)/lane/config.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(RESULTS_DIR)/2_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The chains follow the first placement. scan_en stays free of don't-touch,
# so that repair_design builds its tree.
stitch_scan_chains $scan_chains $scan_first_bit $scan_register_pattern $scan_clock_order \
  $scan_sync_first $scan_lockup_cell $scan_out_gate $::env(RESULTS_DIR)/scan_chains.txt
connect_clock_gates $scan_gate_pattern

# SCAN OUTPUT BUFFERS
# Each scan_out pin gets a buffer placed at the pin and kept from repair,
# so that the port's wire stays a few microns long.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer_cell]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set port_net [$bterm getNet]
  set driver [scan_driver $port_net]
  if {$driver eq "NULL"} {
    error "SCAN [$bterm getName] has no driver"
  }
  set inner [odb::dbNet_create $block scan_out_inner_$bit]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
  $driver disconnect
  $driver connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $port_net
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells scan_out_buffer_$bit]
}
# The lockup latches and chain-end buffers are new instances: join their
# supply pins to the grid's nets.
global_connect

# PORT BUFFERS
# Every input port that switches gets a buffer of its own, and the repair
# below grows the port's tree from it: six ports (frag_ready, lr_credit,
# rel_ack_valid, rsp_valid, rst_q_n and one more) met several cells with no
# buffer between (sign-off's electrical check). The make line's settings
# keep these buffers through later repairs.
if {[info exists ::env(PLACE_REPAIR_TCL)] && $::env(PLACE_REPAIR_TCL) ne ""} {
  source $::env(PLACE_REPAIR_TCL)
}
buffer_ports -inputs -buffer_cell $port_buffer_cell

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
set block [ord::get_db_block]
repair_design
report_scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Setup slack by clock, and the worst path between each pair of units, where
# a unit is the first level of the instance name.
set summary [open $reports/3_place_timing.rpt w]
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -path_group $clock_name]
  set worst [get_property [lindex $paths 0] slack]
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set period [get_property $clock period]
  puts $summary [format "CLOCK %-6s period %7.1f ps  WNS %7.1f ps (%5.1f%% of the period)  TNS %9.1f ps  failing %d of %d endpoints" \
    $clock_name $period $worst [expr {100.0 * $worst / $period}] $tns $failing [llength $paths]]
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return (port)
  }
  regsub {/[^/]+$} $name {} instance
  if {[regexp {^\\?([^./\\]+)[./]} $instance -> unit]} {
    return $unit
  }
  return (lane)
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $units $key]} {
    dict set units $key [list [get_property $path slack] 0 [get_full_name $start] [get_full_name $end]]
  }
  set value [dict get $units $key]
  if {[get_property $path slack] < 0} {
    lset value 1 [expr {[lindex $value 1] + 1}]
  }
  dict set units $key $value
}
puts $summary "\nWorst path between units (failing endpoints)"
dict for {key value} $units {
  lassign $value slack count start end
  puts $summary [format "%-36s %8.1f ps %6d  %s -> %s" $key $slack $count $start $end]
}
close $summary
puts [read [open $reports/3_place_timing.rpt]]

# POWER GRID ESTIMATE
# Static drop at SS, fed at the M6 supply pins, with the SRAM powers of the
# lane's limits and a fixed toggle rate on the inputs. Sign-off repeats it
# with the workload's activity.
set_power_activity -input -activity $input_activity
report_power > $reports/3_place_power.rpt
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_w $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power_w $master_name]
  }
}
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
utl::teeFileBegin $reports/3_place_ir.rpt
analyze_power_grid -net $power_net
analyze_power_grid -net $ground_net
utl::teeFileEnd

# SAVE
set results $::env(RESULTS_DIR)
write_db $results/3_place.odb
write_def $results/3_place.def
# Taps have no logic, so the netlist for equivalence leaves them out.
write_verilog -remove_cells [list $tap_cell] $results/3_place.v
