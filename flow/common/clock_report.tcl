set out_dir $::env(CLOCK_REPORT_DIR)
file delete -force $out_dir/clock.rpt $out_dir/clock_verdict.txt $out_dir/crossing.rpt

# TARGETS
set insertion_target {clk 645.0 clk_h 765.0 clk_q 765.0}   ;# ps from the block's clk pin
set mean_tolerance 25.0
set skew_limit 120.0
if {[info exists ::env(CLOCK_MEAN_TOLERANCE)]} {
  set mean_tolerance $::env(CLOCK_MEAN_TOLERANCE)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set family {clk clk_h clk_q}
# The phase counter is clocked at the trunk with the dividers, and is listed
# with them.
set trunk_pattern {u_clocks.phase*}
set source_port {clk clk clk_h clk clk_q clk pclk pclk scan_clk scan_clk}

set items {}
set failures {}
proc judge {item ok detail} {
  global items failures
  set word [expr {$ok ? "PASS" : "FAIL"}]
  lappend items "$word $item: $detail"
  if {!$ok} {
    lappend failures $item
  }
}

# Latency of the rising source edge at a pin, midway between early and late
# arrival, as the port budgets take it. An inverted clock arrives as a fall.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {$rise_early ne "---"} {
    return [expr {($rise_early + $rise_late) / 2.0}]
  }
  if {$fall_early ne "---"} {
    return [expr {($fall_early + $fall_late) / 2.0}]
  }
  return ""
}

# SINKS
# Flip-flops of both levels are the sinks. SRAM clock pins, clock gates and
# the registers that make clocks are listed apart and judged by nothing.
set present [lmap clock [all_clocks] {get_name $clock}]
set domains [lmap clock {clk clk_h clk_q pclk scan_clk} {expr {$clock in $present ? $clock : [continue]}}]
set generator_pins {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -trace_arcs all] {
      dict set generator_pins [get_full_name $pin] 1
    }
  }
}
set gate_pins {}
foreach gate [get_cells -hierarchical * -quiet -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend gate_pins $pin
    }
  }
}
foreach clock $domains {
  set port [dict get $source_port $clock]
  set origin($clock) [rise_arrival [get_ports $port] $port]
  if {$origin($clock) eq ""} {
    set origin($clock) 0.0
  }
  foreach kind {flop memory gate generator latch} {
    set latencies($clock,$kind) {}
  }
  set unmeasured($clock) 0
  set registers [all_registers -rise_clock [get_clocks $clock] -clock_pins]
  set falling [all_registers -fall_clock [get_clocks $clock] -clock_pins]
  foreach pin [concat $registers $gate_pins] {
    set name [get_full_name $pin]
    if {[info exists seen($clock,$name)]} {
      continue
    }
    set seen($clock,$name) 1
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      set kind memory
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[dict exists $generator_pins $name]
              || [llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]
              || ($trunk_pattern ne "" && [string match $trunk_pattern [string map {\\ ""} [get_full_name $cell]]])} {
      set kind generator
    } elseif {![get_property $cell is_sequential]} {
      continue
    } else {
      set kind flop
    }
    # The clk_h and clk_q scan muxes take the clk mux output in shift mode,
    # and the timer lists their registers under clk as well, with no clk
    # arrival past the mux that case analysis holds. A pin that another
    # clock reaches belongs to that clock.
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      set elsewhere 0
      foreach other $domains {
        if {$other ne $clock && [rise_arrival $pin $other] ne ""} {
          set elsewhere 1
        }
      }
      if {$kind ne "gate" && !$elsewhere} {
        incr unmeasured($clock)
      }
      continue
    }
    set latency [expr {$arrival - $origin($clock)}]
    lappend latencies($clock,$kind) [list $name $latency]
    if {$kind eq "flop"} {
      set flop_latency($clock,$name) $latency
    }
  }
  set file [open $out_dir/latency_$clock.tsv w]
  foreach entry $latencies($clock,flop) {
    puts $file [format "%s\t%.1f" {*}$entry]
  }
  close $file
  # The chains' lockup latches open on the falling edge and are no
  # registers of the plan's domains: they are counted apart. Any other
  # falling-edge register fails the sinks item, since it is not measured.
  set falling_count($clock) 0
  set lockup_count($clock) 0
  foreach pin $falling {
    if {[regexp {(^|/)scan_lockup_[^/]*/[^/]+$} [get_full_name $pin]]} {
      incr lockup_count($clock)
    } else {
      incr falling_count($clock)
    }
  }
}

proc summary {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set sorted [lsort -real -index 1 $entries]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [lindex $sorted 0] [lindex $sorted end]
}

set report [open $out_dir/clock.rpt w]
puts $report "Clock latency and skew, flat across both levels, mode $mode, corner $corner\n"
puts $report "Latencies are in ps from the block's clock pin (clk for clk, clk_h and clk_q),"
puts $report "midway between early and late arrival. The plan counts the registers and the"
puts $report "requirements the crossing flops, and neither names SRAMs or clock gates. The"
puts $report "sinks are therefore the flip-flops of both levels. SRAM clock pins, clock gates"
puts $report "and the divider and phase registers are listed apart without a verdict. pclk and"
puts $report "scan_clk have no insertion or skew target in the plan and are listed only.\n"
puts $report [format "%-9s %-10s %7s %9s %9s %9s %9s" clock sinks count mean min max skew]
foreach clock $domains {
  foreach kind {flop memory gate generator} label {flops SRAMs "clock gates" dividers} {
    set entries $latencies($clock,$kind)
    if {![llength $entries]} {
      continue
    }
    lassign [summary $entries] mean low high
    set skew [expr {[lindex $high 1] - [lindex $low 1]}]
    puts $report [format "%-9s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $label [llength $entries] \
      $mean [lindex $low 1] [lindex $high 1] $skew]
    if {$kind ne "flop"} {
      continue
    }
    set earliest($clock) $low
    set latest($clock) $high
    set domain_stats($clock) [list [llength $entries] $mean [lindex $low 1] [lindex $high 1] $skew]
    if {$clock in $family} {
      set target [dict get $insertion_target $clock]
      # The plan judges every target at SS, the insertion delay too: at
      # another corner the mean is listed without a verdict.
      if {$corner eq "SS"} {
        judge "insertion $clock" [expr {abs($mean - $target) <= $mean_tolerance}] \
          [format "mean %.1f ps at %d flops, target %.0f +- %.0f ps" $mean [llength $entries] $target $mean_tolerance]
      } else {
        puts $report [format "NOTE insertion %s: mean %.1f ps at %d flops at %s, not judged (the target is at SS)" \
          $clock $mean [llength $entries] $corner]
      }
      judge "skew $clock" [expr {$skew <= $skew_limit}] \
        [format "%.1f ps (%.1f to %.1f), limit %.0f ps" $skew [lindex $low 1] [lindex $high 1] $skew_limit]
    }
  }
  if {$clock in $family && ![llength $latencies($clock,flop)]} {
    judge "insertion $clock" 0 "no flop measured"
  }
  if {$unmeasured($clock) || $falling_count($clock)} {
    judge "sinks $clock" 0 "$unmeasured($clock) register clock pins without an arrival,\
      $falling_count($clock) falling-edge registers not measured"
  }
  if {$lockup_count($clock)} {
    puts $report "NOTE $clock: $lockup_count($clock) scan lockup latches (falling edge) listed apart, not measured"
  }
}
foreach clock $family {
  if {$mode eq "func" && $clock ni $domains} {
    judge "insertion $clock" 0 "clock missing from the SDC"
  }
}
puts $report ""
foreach clock $domains {
  if {[info exists earliest($clock)]} {
    puts $report [format "%-9s earliest %s %.1f, latest %s %.1f" $clock {*}$earliest($clock) {*}$latest($clock)]
  }
}

# CROSSINGS
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  if {[get_property $pin is_register_clock]} {
    return [get_full_name $pin]
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return [get_full_name [lindex $clock_pins 0]]
}

# Register pairs between two clocks of the family, from the late paths with
# every launching register of each endpoint. An endpoint that reaches the
# path cap may hide a pair, so it fails.
set path_cap 5000
set crossings {}
set others {}
set family_present [lmap clock $family {expr {$clock in $domains ? $clock : [continue]}}]
if {[llength $family_present] > 1} {
  puts $report "\n[format "%-15s %7s %13s %14s %10s" crossing pairs "launch mean" "capture mean" "worst skew"]"
}
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture || $launch ni $domains || $capture ni $domains} {
      continue
    }
    set pairs {}
    set other_pairs 0
    set per_endpoint {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                    -group_path_count 100000000 -endpoint_path_count $path_cap -unique_paths_to_endpoint] {
      set start [clock_pin_of [get_property $path startpoint]]
      set end_pin [get_property $path endpoint_clock_pin]
      if {$end_pin eq ""} {
        continue
      }
      set end [get_full_name $end_pin]
      dict incr per_endpoint [get_full_name [get_property $path endpoint]]
      if {[info exists flop_latency($launch,$start)] && [info exists flop_latency($capture,$end)]} {
        set early $flop_latency($launch,$start)
        set late $flop_latency($capture,$end)
        dict set pairs "$start $end" [list $early $late [expr {$late - $early}]]
      } else {
        incr other_pairs
      }
    }
    set label "$launch > $capture"
    if {[dict size $per_endpoint] && [tcl::mathfunc::max {*}[dict values $per_endpoint]] >= $path_cap} {
      judge "crossing $label" 0 "an endpoint reached $path_cap paths, so pairs may be missing"
    }
    if {$other_pairs} {
      lappend others "$label: $other_pairs paths with an SRAM, a clock gate or a divider at one end, not judged"
    }
    if {![dict size $pairs]} {
      puts $report [format "%-15s %7d %13s %14s %10s" $label 0 - - -]
      continue
    }
    set worst 0.0
    set launch_sum 0.0
    set capture_sum 0.0
    dict for {key value} $pairs {
      lassign $value early late skew
      set launch_sum [expr {$launch_sum + $early}]
      set capture_sum [expr {$capture_sum + $late}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
      }
      lappend crossings [list [expr {abs($skew)}] {*}$key $early $late $skew $label]
    }
    set count [dict size $pairs]
    puts $report [format "%-15s %7d %13.1f %14.1f %10.1f" $label $count \
      [expr {$launch_sum / $count}] [expr {$capture_sum / $count}] $worst]
    judge "crossing $label" [expr {abs($worst) <= $skew_limit}] \
      [format "worst skew %.1f ps over %d flop pairs, limit %.0f ps" $worst $count $skew_limit]
  }
}
foreach line $others {
  puts $report $line
}

if {[llength $family_present] > 1} {
  puts $report "\nworst crossings (skew is capture latency less launch latency)"
}
foreach crossing [lrange [lsort -real -decreasing -index 0 $crossings] 0 14] {
  lassign $crossing size start end early late skew label
  puts $report [format "  %-13s %7.1f  %s %.1f -> %s %.1f" $label $skew $start $early $end $late]
}
if {[llength $family_present] > 1 && ![llength $crossings]} {
  puts $report "  none"
}

# CROSSINGS BY BOUNDARY
# Each flop pair is placed by where its two registers stand: in the top, or
# in a lane (u_lane_N/). Every direction gets a row for every place, so an
# empty row shows that no such pair exists.
proc boundary_of {start end} {
  set from [expr {[regexp {^(u_lane_[0-9]+)/} $start -> lane_from] ? $lane_from : ""}]
  set to [expr {[regexp {^(u_lane_[0-9]+)/} $end -> lane_to] ? $lane_to : ""}]
  if {$from eq "" && $to eq ""} {
    return "inside top"
  } elseif {$from eq ""} {
    return "top to lane"
  } elseif {$to eq ""} {
    return "lane to top"
  } elseif {$from eq $to} {
    return "inside lane"
  }
  return "lane to lane"
}

set places {"top to lane" "lane to top" "inside lane" "inside top" "lane to lane"}
foreach crossing $crossings {
  lassign $crossing size start end early late skew label
  lappend by_place($label,[boundary_of $start $end]) [list $early $late $skew]
}

set table [open $out_dir/crossing.rpt w]
puts $table "mode $mode, corner $corner, flat across both levels"
puts $table "top netlist $::env(SGW_NETLIST), lane netlist $::env(LANE_NETLIST)"
puts $table ""
puts $table [format "%-7s %6s %7s %7s %7s  %-7s  %6s %6s  %-7s" domain flops mean target diff insertion \
  skew limit skew]
foreach clock $family {
  if {![info exists domain_stats($clock)]} {
    puts $table [format "%-7s %6s" $clock -]
    continue
  }
  lassign $domain_stats($clock) count mean low high skew
  set target [dict get $insertion_target $clock]
  set difference [expr {$mean - $target}]
  set mean_word [expr {$corner ne "SS" ? "SS only" : (abs($difference) <= $mean_tolerance ? "PASS" : "FAIL")}]
  set skew_word [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts $table [format "%-7s %6d %7.1f %7.0f %+7.1f  %-9s  %6.1f %6.0f  %-7s" $clock $count $mean $target \
    $difference $mean_word $skew $skew_limit $skew_word]
}
puts $table "(ps; mean and skew over the flops of each domain, target +- $mean_tolerance ps, judged at SS)"
puts $table ""
puts $table [format "%-14s %-12s %6s %9s %15s %9s %15s %17s %6s" crossing place pairs "launch" "launch range" \
  "capture" "capture range" "skew range" "worst"]
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} {
      continue
    }
    set label "$launch > $capture"
    foreach place $places {
      if {![info exists by_place($label,$place)]} {
        if {$place ne "lane to lane"} {
          puts $table [format "%-14s %-12s %6d %9s %15s %9s %15s %17s %6s" $label $place 0 - - - - - -]
        }
        continue
      }
      set entries $by_place($label,$place)
      set count [llength $entries]
      set launches [lmap entry $entries {lindex $entry 0}]
      set captures [lmap entry $entries {lindex $entry 1}]
      set skews [lmap entry $entries {lindex $entry 2}]
      set worst [lindex [lsort -real -decreasing [lmap value $skews {expr {abs($value)}}]] 0]
      set word [expr {$worst <= $skew_limit ? "PASS" : "FAIL"}]
      puts $table [format "%-14s %-12s %6d %9.1f %7.1f..%-6.1f %9.1f %7.1f..%-6.1f %+8.1f..%+-7.1f %6.1f %s" \
        $label $place $count [expr {[tcl::mathop::+ {*}$launches] / $count}] \
        [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
        [expr {[tcl::mathop::+ {*}$captures] / $count}] \
        [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $worst $word]
    }
  }
}
puts $table "(ps; launch and capture are the flops' latencies from the clk pin, skew is capture less launch,"
puts $table " worst is the largest skew either way against $skew_limit ps)"
foreach line $others {
  puts $table $line
}

# VERDICT
puts $report ""
foreach item $items {
  puts $report $item
}
if {[llength $failures]} {
  set line "CLOCKS $mode $corner: FAIL ([join $failures {, }])"
} elseif {[llength $items]} {
  set line "CLOCKS $mode $corner: PASS ([llength $items] items)"
} else {
  set line "CLOCKS $mode $corner: LISTED ([join $domains {, }] listed, nothing judged in this mode)"
}
if {$placed} {
  set line "DEV $line, placed netlists without parasitics, not a result"
}
puts $report $line
close $report
puts $table ""
puts $table $line
close $table
set file [open $out_dir/clock_verdict.txt w]
puts $file $line
close $file
foreach item $items {
  puts $item
}
puts $line
