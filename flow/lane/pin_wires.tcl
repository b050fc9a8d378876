source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/lane/config.tcl
set_thread_count $::env(THREADS)

# LANE WIRES AT THE CLK PINS
# The lane pin check (flow/common/lane_pins.tcl) counts the lane's own wire
# at each clk pin on the top's side: an input from the pin to its first load
# in the lane, an output from its driver in the lane to the pin. The top's
# flow sees the lane through its timing view, where those wires are inside
# the arcs, so this script reads them, per bit and edge, on the lane's
# extracted layout at SS, and the top's flow bounds its side with them
# (flow/sgw/lane_budgets.tcl). The SDC is the view's, without driving
# cells: with the lane's BUFx2 at each input, the wire to the first load
# read up to 139 ps, where flat timing of the twentieth layout read a few.
# The lane's SDC gives each output its own load; the top's wire and loads
# change the output wires somewhat (st_squash: 64 ps here, about 46 ps in
# flat timing of the twentieth layout).
#
# The file also gives the clock arrival at the lane's reference register
# from its clk pin, late and early, with the SDC's derates and the top's
# clock pin driver. The top's flow adds it to its own arrival at the pin to
# find the reference edge. One session a corner: SS for the setup bounds, FF
# for the hold bounds.
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/lane/view.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $clock_pin_driver -pin Y [get_ports clk]
source constraints/lane/budgets.tcl

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set wires {}
set untimed {}
dict for {port entry} $lane_budgets {
  set way [lindex $entry 0]
  if {$port in {scan_in scan_out}} {
    continue
  }
  foreach item [get_ports $port*] {
    set bit [get_full_name $item]
    if {!($bit eq $port || ([regexp {^(.*)\[[0-9]+\]$} $bit -> base] && $base eq $port))} {
      continue
    }
    set net [get_nets -of_objects $item]
    set values {}
    foreach edge {rise fall} {
      set at_port [get_property $item arrival_max_$edge]
      set ends {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq ($way eq "input" ? "input" : "output")} {
          set value [get_property $pin arrival_max_$edge]
          if {[finite $value]} {
            lappend ends $value
          }
        }
      }
      if {![finite $at_port] || ![llength $ends]} {
        lappend untimed "$bit $edge"
        continue
      }
      if {$way eq "input"} {
        set wire [expr {[tcl::mathfunc::min {*}$ends] - $at_port}]
      } else {
        set wire [expr {$at_port - [tcl::mathfunc::max {*}$ends]}]
      }
      lappend values $edge [format %.1f [expr {max(0.0, $wire)}]]
    }
    dict set wires $bit $values
  }
}
if {[llength $untimed]} {
  error "pin wires: no timing at [join [lrange $untimed 0 9] {, }]"
}
# REFERENCE REGISTER
set reference [lindex [at_mean_arrival clk] end]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
if {![finite $late] || ![finite $early]} {
  error "pin wires: no clock arrival at [get_full_name $reference]"
}

set out [open $::env(PIN_WIRES) w]
puts $out "# Written by flow/lane/pin_wires.tcl from the lane's extracted layout at $::env(CORNER)."
puts $out "# Clock arrival at the reference register [get_full_name $reference] from the clk pin, ps."
puts $out [format "set lane_reference_insertion {late %.1f early %.1f}" $late $early]
puts $out "# Lane wire at each clk pin bit, ps, per edge: from an input pin to its first load, from an output's driver to its pin."
puts $out "set lane_pin_wires {"
foreach bit [lsort -dictionary [dict keys $wires]] {
  puts $out "  [list $bit] {[dict get $wires $bit]}"
}
puts $out "}"
close $out
set worst 0.0
set worst_bit ""
dict for {bit values} $wires {
  foreach {edge value} $values {
    if {$value > $worst} {
      set worst $value
      set worst_bit "$bit $edge"
    }
  }
}
puts [format "PIN WIRES %s: %d bits, longest %.1f ps at %s; reference clock %.1f ps late, %.1f ps early" \
  $::env(CORNER) [dict size $wires] $worst $worst_bit $late $early]
