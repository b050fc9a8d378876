source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set_thread_count $::env(THREADS)

# ROUTE FIX
# The last stage before fill: the router's violations that the ECO sessions
# left are mended by routing their nets again. Each round takes the nets
# named in its report and in those of the rounds before; their wires are
# destroyed and the detailed router routes them again, from the guides,
# around the rest. (A trial that also took every net whose guides crossed a
# violation's box grown by 2 um took 2,778 nets for 42 violations and ended
# with thousands.) The twenty-second layout's top ended its
# ECO with 14 violations, 13 of them M7 shorts within 12 um, which the ECO's
# own routes did not clear. The stage stops at the first clean route or
# after fix_rounds rounds; a report that is not clean stays for the flow
# gate. It changes no cell, so timing moves only with the new wires, and the
# report at its end gives the setup and hold at SS.

read_libraries
read_db $::env(FIX_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(REPORTS_DIR)
set fix_rounds [expr {[info exists route_fix_rounds] ? $route_fix_rounds : 4}]

# One violation a record: its type, the nets among its sources and its box
# in um. A record that cannot be read stops the stage.
proc read_violations {path} {
  if {![file exists $path]} {
    error "ROUTE FIX no report $path"
  }
  set file [open $path]
  set records {}
  set current {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {[dict size $current]} {
        lappend records $current
      }
      set current [dict create type $type nets {} box {}]
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend current nets $name
        }
      }
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      dict set current box [list $x0 $y0 $x1 $y1]
    } else {
      close $file
      error "ROUTE FIX unread line in $path: $line"
    }
  }
  close $file
  if {[dict size $current]} {
    lappend records $current
  }
  foreach record $records {
    if {[llength [dict get $record box]] != 4} {
      error "ROUTE FIX a violation in $path has no box"
    }
  }
  return $records
}

set route_args {}
if {[info exists droute_end_iter]} {
  set route_args [list -droute_end_iter $droute_end_iter]
}
set report $::env(FIX_DRC_INPUT)
set final $reports/5_fix_drc.rpt
set records [read_violations $report]
puts "ROUTE FIX [llength $records] violations in $report"
file copy -force $report $final
set block [ord::get_db_block]

# SLEW
# Sign-off checks the slew of every pin, in every mode, whatever the case
# analysis holds. On extracted parasitics, with the ports of fix_free_ports
# freed from their case analysis and a limit of fix_slew_limit ps on the
# design, the input pins over it get buffers. Pins of one net within
# fix_group um of each other share one, placed halfway from the net's driver
# to them: on the twenty-third layout's top a buffer at the loads left the
# long wire on its own input, which sign-off read at up to 0.490 ns. Only the
# new buffers are legalized, the nets that they cut are routed again, and
# outputs over the limit, whose loads get buffers, are listed. A second pass
# takes the slews that the first left.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver's location: an output pin of a cell, or an input port.
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [pin_center $bterm]
    }
  }
  error "ROUTE FIX no driver on [$net getName]"
}

set slew_passes 2
for {set pass 1} {[info exists fix_slew_limit] && $pass <= $slew_passes} {incr pass} {
  tool_extract_for_timing $::env(RCX_RULES)
  if {[info exists fix_free_ports]} {
    unset_case_analysis [get_ports $fix_free_ports]
  }
  set_max_transition $fix_slew_limit [current_design]
  set slew_report $reports/5_fix_slew_${pass}.rpt
  report_check_types -max_slew -violators > $slew_report
  set file [open $slew_report]
  set over {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      lappend over $name
    } elseif {[string match *VIOLATED* $line]} {
      close $file
      error "ROUTE FIX unread line in $slew_report: $line"
    }
  }
  close $file
  set by_net [dict create]
  set outputs {}
  foreach name [lsort -unique $over] {
    set pin [get_pins [escaped $name]]
    if {[llength $pin] != 1} {
      error "ROUTE FIX no single pin $name"
    }
    if {[get_property $pin direction] ne "input"} {
      lappend outputs $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] [concat [pin_center $iterm] [list $pin]]
  }
  puts "ROUTE FIX slew pass $pass: [llength $over] pins over $fix_slew_limit ps, [dict size $by_net] nets to buffer; outputs left: $outputs"
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {![dict size $by_net]} {
    break
  }

  global_route -start_incremental
  set step [dbu $fix_group]
  set buffers [dict create]
  set cut {}
  dict for {net_name members} $by_net {
    lappend cut $net_name
    lassign [driver_center [$block findNet $net_name]] dx dy
    set members [lsort -integer -index 0 $members]
    while {[llength $members]} {
      lassign [lindex $members 0] x0 y0
      set group {}
      set rest {}
      foreach member $members {
        lassign $member x y
        if {[llength $group] < $fix_group_loads && abs($x - $x0) + abs($y - $y0) <= $step} {
          lappend group $member
        } else {
          lappend rest $member
        }
      }
      set members $rest
      set sx 0
      set sy 0
      set pins {}
      foreach member $group {
        lassign $member x y pin
        incr sx $x
        incr sy $y
        lappend pins $pin
      }
      set n [llength $group]
      set bx [expr {($dx + $sx / $n) / 2}]
      set by [expr {($dy + $sy / $n) / 2}]
      set buffer [insert_buffer -buffer_cell $fix_buffer_cell -load_pins $pins \
        -location [list [um $bx] [um $by]] -buffer_name slew_fix -net_name slew_fix]
      if {[catch {get_full_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      dict set buffers $buffer_name 1
    }
  }
  puts "ROUTE FIX slew pass $pass: [dict size $buffers] buffers on [llength $cut] nets"

  # Only the new buffers move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $buffers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach net_name $cut {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set slew_route $reports/5_fix_slew_${pass}_drc.rpt
  detailed_route -output_drc $slew_route -verbose 1 {*}$route_args
  tool_check_wiring
  set records [read_violations $slew_route]
  puts "ROUTE FIX after slew pass $pass: [llength $records] violations"
  file copy -force $slew_route $final
}
set names {}
for {set round 1} {$round <= $fix_rounds && [llength $records] > 0} {incr round} {
  foreach record $records {
    lappend names {*}[dict get $record nets]
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # The report prints bus bits bare; the database keeps them escaped.
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "ROUTE FIX no net $name in the design"
    }
    # Supply nets are the grid's: the signal nets around them move.
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend nets $net
  }
  puts "ROUTE FIX round $round: [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set round_report $reports/5_fix_${round}_drc.rpt
  detailed_route -output_drc $round_report -verbose 1 {*}$route_args
  tool_check_wiring
  set records [read_violations $round_report]
  puts "ROUTE FIX round $round: [llength $records] violations left"
  file copy -force $round_report $final
}

# REPORT
tool_extract_for_timing $::env(RCX_RULES)
clock_summary $reports/5_fix_timing.rpt "Setup and hold at SS on extracted parasitics after the route fix"

# SAVE
write_db $::env(FIX_OUTPUT)
