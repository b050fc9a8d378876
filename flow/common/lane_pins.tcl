# Sourced by flat_timing.tcl in functional mode: each lane pin in clk
# against the budget that the lane's SDC gives the top's side of it.
source constraints/lane/budgets.tcl

set pins_file [open $out_dir/lane_pins.rpt w]
set pins_log [open $out_dir/lane_pins.log w]
set bits_file [open $out_dir/lane_pins.tsv w]
puts $bits_file "lane\tpin\tway\tcheck\tvalue_ps"
set pin_reasons {}
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set period [get_property [get_clocks clk] period]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Worst of the rise and fall values, or "" where neither is timed.
proc pin_value {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$pick {*}$values
}

# Required time on the side that the property names, per edge.
proc pin_required {pin side pick} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {[finite $arrival] && [finite $slack]} {
      lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$pick {*}$values
}

proc port_bits {lane port} {
  set bits {}
  foreach pin [get_pins -quiet $lane/${port}*] {
    set name [string range [get_full_name $pin] [string length $lane/] end]
    if {$name eq $port || ([regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $port)} {
      lappend bits $name
    }
  }
  lsort -dictionary $bits
}

# Leaf pins of a lane pin's net, on the lane's side and on the top's.
proc net_sides {lane bit} {
  set sides {}
  foreach net [list [get_nets -quiet $lane/$bit] [get_nets -quiet -of_objects [get_pins $lane/$bit]]] {
    set leaves {}
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
          lappend leaves $pin
        }
      }
    }
    lappend sides $leaves
  }
  return $sides
}

puts $pins_file "Lane pins in clk against their budgets, mode $mode, corner $corner ($check)\n"
puts $pins_file "Times in ps after the clock of the lane's reference register. An input is taken at its first load in the"
puts $pins_file "lane (setup) or at its driver in the top (hold), an output at its driver in the lane (setup, on"
puts $pins_file "the worst path through it) or its last load in the top (hold), so the lane's own wire to each"
puts $pins_file "pin counts on the top's side.\n"

# The lane's SDC counts every budget from one register's clock, the one at
# its mean latency in the lane's own layout. The same register of each lane
# instance gives the edge here.
set reference ""
set lane_port_sdc [expr {[info exists ::env(LANE_PORT_SDC)] ? $::env(LANE_PORT_SDC) : ""}]
if {$lane_port_sdc ne "" && [file exists $lane_port_sdc]} {
  set file [open $lane_port_sdc]
  regexp {set_input_delay \S+ -clock \[get_clocks \{clk\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{rsp_valid\}\]} \
    [read $file] -> reference
  close $file
}
if {$reference eq ""} {
  lappend pin_reasons "no clk reference register in the lane's port delays ($lane_port_sdc)"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
foreach lane $lanes {
  if {$reference eq ""} {
    break
  }
  set pin [get_pins -quiet $lane/$reference]
  set value [expr {$pin eq "" ? "" : [get_property $pin arrival_${side}_rise]}]
  if {![finite $value]} {
    lappend pin_reasons "$lane/$reference has no clock arrival"
    continue
  }
  set edge($lane) $value
  puts $pins_file [format "%-9s clk at %.1f ps at %s" $lane $edge($lane) $reference]
}
puts $pins_file ""

puts $pins_file [format "%-18s %-6s %7s %9s %-30s %7s %8s" port way budget worst "worst pin" margin untimed]
dict for {port entry} $lane_budgets {
  lassign $entry way setup_budget hold_budget
  set budget [expr {$check eq "setup" ? $setup_budget : $hold_budget}]
  set worst ""
  set worst_pin ""
  set untimed 0
  set bits 0
  foreach lane $lanes {
    if {![info exists edge($lane)]} {
      continue
    }
    foreach bit [port_bits $lane $port] {
      incr bits
      lassign [net_sides $lane $bit] inside outside
      set value ""
      if {$way eq "input" && $check eq "setup"} {
        # Arrival at the pin, no later than at its first load.
        set loads [lmap pin $inside {expr {[get_property $pin direction] eq "input" ? [pin_value $pin arrival_max max] : [continue]}}]
        set loads [lsearch -all -inline -not -exact $loads ""]
        if {[llength $loads]} {
          set value [expr {[tcl::mathfunc::min {*}$loads] - $edge($lane)}]
        }
      } elseif {$way eq "input"} {
        # Earliest change at the pin, no earlier than at the top's driver.
        set drivers [lmap pin $outside {expr {[get_property $pin direction] eq "output" ? [pin_value $pin arrival_min min] : [continue]}}]
        set drivers [lsearch -all -inline -not -exact $drivers ""]
        if {[llength $drivers]} {
          set value [expr {[tcl::mathfunc::min {*}$drivers] - $edge($lane)}]
        }
      } elseif {$check eq "setup"} {
        # The top's side of an output: the cycle less what the lane may
        # take. The required time is read on the worst path through the
        # lane's driver, so that it holds the credit for the clock path
        # that launch and capture share, as the top's timing gives it.
        set required {}
        foreach pin $inside {
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
            set slack [get_property $path slack]
            foreach point [get_property $path points] {
              if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                lappend required [expr {[get_property $point arrival] + $slack}]
              }
            }
          }
        }
        if {[llength $required]} {
          set value [expr {$period - $lane_clk_setup_uncertainty - ([tcl::mathfunc::min {*}$required] - $edge($lane))}]
        }
      } else {
        # The top's hold requirement at the pin, no later than at its last load.
        set loads [lmap pin $outside {expr {[get_property $pin direction] eq "input" ? [pin_required $pin min max] : [continue]}}]
        set loads [lsearch -all -inline -not -exact $loads ""]
        if {[llength $loads]} {
          set value [expr {[tcl::mathfunc::max {*}$loads] - $edge($lane)}]
        }
      }
      if {$value eq ""} {
        incr untimed
        continue
      }
      puts $bits_file [format "%s\t%s\t%s\t%s\t%.1f" $lane $bit $way $check $value]
      # Setup: the time taken must stay within the budget. Hold: an
      # input must not change before its budget, and the top must not ask
      # for an output to hold past its budget.
      set margin [expr {$check eq "setup" || $way eq "output" ? $budget - $value : $value - $budget}]
      if {$worst eq "" || $margin < $worst} {
        set worst $margin
        set worst_value $value
        set worst_pin $lane/$bit
      }
    }
  }
  if {$bits == 0} {
    lappend pin_reasons "no pin of $port found"
    puts $pins_log "FAIL $port $check: no pin found"
    continue
  }
  if {$worst eq ""} {
    puts $pins_file [format "%-18s %-6s %7.1f %9s %-30s %7s %8d" $port $way $budget - - - $untimed]
    puts $pins_log "PASS $port $check: no timed pin, $untimed untimed"
    continue
  }
  puts $pins_file [format "%-18s %-6s %7.1f %9.1f %-30s %7.1f %8d" $port $way $budget $worst_value $worst_pin \
    $worst $untimed]
  set detail [format "worst %.1f ps at %s against %.1f ps" $worst_value $worst_pin $budget]
  if {$worst < 0} {
    lappend pin_reasons [format "%s %s %.1f ps over its budget" $worst_pin $check [expr {-$worst}]]
    puts $pins_log "FAIL $port $check: $detail"
  } else {
    puts $pins_log "PASS $port $check: $detail"
  }
}
close $pins_file
close $bits_file

# The reference and inputs have no port of their own in the log.
foreach reason $pin_reasons {
  if {[string match "no clk reference*" $reason] || [string match "*has no clock arrival" $reason]} {
    puts $pins_log "FAIL reference $check: $reason"
  }
}
close $pins_log
set failed_items 0
set file [open $out_dir/lane_pins.log]
foreach line [split [read $file] \n] {
  if {[string match "FAIL *" $line]} {
    incr failed_items
  }
}
close $file
set file [open $out_dir/lane_pins.log a]
puts $file [expr {$failed_items ? "CHECK FAILED: $failed_items items" : "CHECK PASSED"}]
close $file

set pins_word [expr {[llength $pin_reasons] ? "FAIL" : "PASS"}]
set pins_line "LANE PINS $mode $corner: $pins_word"
if {[llength $pin_reasons]} {
  append pins_line " ([join [lrange $pin_reasons 0 9] {; }][expr {[llength $pin_reasons] > 10 ? {; ...} : {}}])"
}
set file [open $out_dir/lane_pins_verdict.txt w]
puts $file $pins_line
close $file
puts $pins_line
