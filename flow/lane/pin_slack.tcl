source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/lane/func.sdc
set_propagated_clock [all_clocks]

# SLACK AT EACH CLK PIN
source constraints/lane/budgets.tcl
set out [open $::env(PIN_SLACK) w]
puts $out "pin\tway\tside\tslack_ps"
dict for {port entry} $lane_budgets {
  set way [lindex $entry 0]
  set option [expr {$way eq "input" ? "-from" : "-to"}]
  foreach bit [lsort -dictionary [lmap item [get_ports $port*] {
    set name [get_full_name $item]
    expr {$name eq $port || ([regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $port) ? $name : [continue]}
  }]] {
    foreach side {max min} {
      set slack ""
      foreach path [find_timing_paths $option [get_ports $bit] -path_delay $side -group_path_count 1] {
        set slack [format %.1f [get_property $path slack]]
      }
      puts $out "$bit\t$way\t$side\t$slack"
    }
  }
}
close $out
