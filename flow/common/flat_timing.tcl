set_thread_count $::env(THREADS)

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(REPORT_DIR)
set placed [expr {[info exists ::env(FLAT_PLACED)] && $::env(FLAT_PLACED) eq "1"}]
set tag [expr {$placed ? "DEV" : "FLAT"}]
file mkdir $out_dir
file delete -force $out_dir/verdict.txt $out_dir/timing.rpt

set reasons {}
proc verdict {} {
  global out_dir tag mode corner reasons placed
  set word [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  set line "$tag $mode $corner: $word"
  if {[llength $reasons]} {
    append line " ([join $reasons {; }])"
  }
  if {$placed} {
    append line ", placed netlists without parasitics, not a result"
  }
  set file [open $out_dir/verdict.txt w]
  puts $file $line
  close $file
  puts $line
}

# INPUTS
# The placed run has no parasitics. Every other run needs both SPEFs and
# exactly one lane SPEF for each lane instance.
set lane_spefs {}
set inputs [list $::env(SGW_NETLIST) $::env(LANE_NETLIST) $::env(SDC_FILE) {*}$::env(LIB_FILES)]
if {!$placed} {
  set lane_spefs $::env(LANE_SPEFS)
  lappend inputs $::env(SGW_SPEF) {*}$lane_spefs
}
set missing [lmap file $inputs {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $missing]} {
  lappend reasons "missing [join [lsort -unique $missing] {, }]"
  verdict
  exit 0
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(SGW_NETLIST)
link_design sgw

# The lanes must be the lane's gate netlist, never a leaf cell from its
# timing view.
set lanes [lsort -dictionary [lmap lane [get_cells u_lane_*] {get_full_name $lane}]]
set expected [lmap index {0 1 2 3 4 5 6 7} {string cat u_lane_ $index}]
if {$lanes ne $expected} {
  lappend reasons "lanes found: $lanes"
}
foreach lane $lanes {
  set cell [get_cells $lane]
  if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "sgw_lane"} {
    lappend reasons "$lane is no sgw_lane netlist"
  }
}
if {!$placed && [llength $lane_spefs] != [llength $lanes]} {
  lappend reasons "[llength $lane_spefs] lane SPEFs for [llength $lanes] lanes"
}
if {[llength $reasons]} {
  verdict
  exit 0
}
set leaf_cells [llength [get_cells -hierarchical *]]
foreach lane $lanes {
  set lane_cells($lane) [llength [get_cells $lane/*]]
}

# PARASITICS
if {!$placed} {
  read_spef $::env(SGW_SPEF)
  foreach lane $lanes spef $lane_spefs {
    read_spef -path $lane $spef
  }
}

# CONSTRAINTS
# The port budgets of the SDC count from the mean register latency once the
# tree is built, so the placed run keeps them at the ideal edge.
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The SDC counts each port budget from a register at the mean latency, and
# flat timing would take that mean over both levels' registers. Replace every
# port delay by the one that the top's layout resolves at this corner, as the
# hand-off SDC and the top's sign-off give it, so that both judge the same
# constraint.
set port_lines 0
if {!$placed} {
  set port_sdc $::env(PORT_SDC)
  if {![file exists $port_sdc]} {
    lappend reasons "missing $port_sdc"
    verdict
    exit 0
  }
  set file [open $port_sdc]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {[catch {eval $line} message]} {
      lappend reasons "port delay not applied: $message"
      break
    }
    incr port_lines
  }
  if {$port_lines == 0} {
    lappend reasons "no port delay in $port_sdc"
  }
  if {[llength $reasons]} {
    verdict
    exit 0
  }
}

# ANNOTATION
# Drivers whose net joins nothing else are left out, since extraction writes
# no parasitics for them. The fanout walk can't tell, because it also
# follows cell arcs from one output to another.
proc joins_others {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  set name [get_full_name $driver]
  set others [lmap pin [get_pins -quiet -of_objects $net] {
    expr {[get_full_name $pin] eq $name ? [continue] : $pin}
  }]
  set ports [lmap port [get_ports -quiet -of_objects $net] {
    expr {[get_full_name $port] eq $name ? [continue] : $port}
  }]
  expr {[llength $others] + [llength $ports] > 0}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && ![joins_others $pin]} {
    incr unloaded
    continue
  }
  lappend unannotated $name
}
set partial 0
regexp {Found (\d+) partially unannotated} $annotation -> partial

# SLACK BY CLOCK
# The capture clock names each endpoint, so recovery, removal and gating
# checks count under their clock.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach side {max min} {
  foreach clock $clocks {
    set wns($side,$clock) ""
    set tns($side,$clock) 0.0
    set failing($side,$clock) 0
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {$wns($side,$clock) eq "" || $slack < $wns($side,$clock)} {
      set wns($side,$clock) $slack
    }
  }
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set clock [get_name [get_property $path endpoint_clock]]
      set tns($side,$clock) [expr {$tns($side,$clock) + $slack}]
      incr failing($side,$clock)
    }
  }
}

# REPORT
set report [open $out_dir/timing.rpt w]
puts $report "Flat timing of sgw and eight sgw_lane netlists, mode $mode, corner $corner\n"
puts $report "top netlist    $::env(SGW_NETLIST)"
puts $report "lane netlist   $::env(LANE_NETLIST)"
if {$placed} {
  puts $report "parasitics     none (placed netlists, no clock tree)"
} else {
  puts $report "top SPEF       $::env(SGW_SPEF)"
  foreach lane $lanes spef $lane_spefs {
    puts $report [format "%-14s %s" $lane $spef]
  }
}
puts $report "constraints    $::env(SDC_FILE), clocks propagated"
if {!$placed} {
  puts $report "port delays    $port_lines from $port_sdc"
}
puts $report "leaf cells     $leaf_cells, of which [join [lmap lane $lanes {set lane_cells($lane)}] { }] in the lanes\n"

puts $report [format "%-9s %10s %12s %8s   %10s %12s %8s" clock "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing]
foreach clock $clocks {
  set row [format "%-9s" $clock]
  foreach side {max min} {
    if {$wns($side,$clock) eq ""} {
      append row [format " %10s %12s %8s  " - - -]
      if {$side eq "max"} {
        lappend reasons "$clock captures no timed endpoint"
      }
      continue
    }
    append row [format " %10.1f %12.1f %8d  " $wns($side,$clock) $tns($side,$clock) $failing($side,$clock)]
    if {$wns($side,$clock) < 0} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lappend reasons [format "%s %s WNS %.1f ps" $clock $check $wns($side,$clock)]
    }
  }
  puts $report [string trimright $row]
}
puts $report "(ps)\n"

puts $report "unannotated drivers of loaded nets: [llength $unannotated], partly annotated: $partial,\
  unloaded drivers left out: $unloaded"
set by_level [dict create top 0]
foreach lane $lanes {
  dict set by_level $lane 0
}
foreach name $unannotated {
  set level [lindex [split $name /] 0]
  dict incr by_level [expr {[dict exists $by_level $level] && $level ne "top" ? $level : "top"}]
}
puts $report "  by level: [join [lmap {level count} $by_level {string cat $level " " $count}] {, }]"
foreach name [lrange $unannotated 0 19] {
  puts $report "  $name"
}
if {[llength $unannotated] > 20} {
  puts $report "  ... and [expr {[llength $unannotated] - 20}] more"
}
if {!$placed && ([llength $unannotated] || $partial)} {
  lappend reasons "[llength $unannotated] unannotated and $partial partly annotated drivers"
}

foreach side {max min} check {setup hold} {
  puts $report "\nworst $check endpoints"
  set worst [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  set worst [lsort -real -index 0 [lmap path $worst {list [get_property $path slack] $path}]]
  foreach entry [lrange $worst 0 9] {
    set path [lindex $entry 1]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $report [format "  %9.1f  %-6s %-6s %s -> %s" [get_property $path slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $out_dir/hold_paths.rpt

verdict

# LANE PINS
if {$mode eq "func" && !$placed} {
  source [file join [file dirname [info script]] lane_pins.tcl]
}

# CLOCKS
set ::env(CLOCK_REPORT_DIR) $out_dir
source [file join [file dirname [info script]] clock_report.tcl]
