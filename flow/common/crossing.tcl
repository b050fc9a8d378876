# Clock pins of the clk registers on a path to or from a register of one of
# the divided clocks. Returns a dict from each such pin to 1, and leaves the
# other clk register clock pins in plain_pins.
proc crossing_clock_pins {fast_clock slow_clocks plain_var} {
  upvar $plain_var plain_pins
  set fast_pins {}
  foreach pin [all_registers -clock $fast_clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    dict set fast_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set crossing {}
  foreach clock $slow_clocks {
    if {[get_clocks -quiet $clock] eq ""} {
      continue
    }
    foreach pin [concat [get_fanin -to [all_registers -clock $clock -data_pins] -startpoints_only -flat] \
        [get_fanout -from [all_registers -clock $clock -output_pins] -endpoints_only -flat]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {[dict exists $fast_pins $inst]} {
        dict set crossing [dict get $fast_pins $inst] 1
      }
    }
  }
  set plain_pins {}
  foreach pin [dict values $fast_pins] {
    if {![dict exists $crossing $pin]} {
      lappend plain_pins $pin
    }
  }
  puts [format "CTS %d of %d %s registers are on crossings to %s" \
    [dict size $crossing] [dict size $fast_pins] $fast_clock [join $slow_clocks ", "]]
  return $crossing
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}
