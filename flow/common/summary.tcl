# Setup and hold by clock, with the failing endpoints and TNS of each, for
# the stage reports after the clock tree.
proc clock_summary {file title} {
  set summary [open $file w]
  puts $summary "$title\n"
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -path_group $clock_name \
        -group_path_count 1000000 -endpoint_path_count 1]
      set worst inf
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      if {$worst == inf} {
        puts $summary [format "CLOCK %-8s %-5s no timed endpoint" $clock_name $check]
        continue
      }
      puts $summary [format "CLOCK %-8s %-5s period %7.1f ps  WNS %7.1f ps  TNS %9.1f ps  failing %5d of %d endpoints" \
        $clock_name $check $period $worst $tns $failing [llength $paths]]
    }
  }
  close $summary
  set summary [open $file]
  puts [read $summary]
  close $summary
}
