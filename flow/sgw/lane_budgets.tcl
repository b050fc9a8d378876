# LANE PIN BUDGETS IN THE TOP'S FLOW
# The lane is closed against its pin budgets (constraints/lane/budgets.tcl),
# each counted from the clock of the lane's reference register. The top's
# repairs see the lanes through their timing views, which let the top take
# whatever the lane leaves over, so the copy registers that drive and
# receive the lane pins came out up to 140 ps over the budgets
# (runs/lane-pins.rst). The top's placement and repair sessions are
# therefore bounded by the budgets, with one path delay per pin edge.
# Sign-off and the project's flat timing read the SDC alone.
#
# The bounds restate the lane pin check (flow/common/lane_pins.tcl) as path
# delays, which replace the period (setup) or the common edge (hold) of the
# plain check of each path through a pin:
# - Setup, input: the pin is reached by the reference edge plus the budget.
#   The bound is the period plus the reference edge, less the pin's required
#   time under the plain check, plus the budget. The plain required time
#   holds the check's clock reconvergence credit, which the bound takes
#   back, as the lane pin check gives none.
# - Setup, output: the top's paths from the pin fit when it changes at the
#   reference edge plus the period, less the uncertainty and the budget. The
#   bound is the pin's arrival less the reference edge, plus the
#   uncertainty and the budget.
# - Hold, input: the pin does not change before the reference edge plus the
#   hold budget. The bound is that time less the pin's plain hold required
#   time.
# - Hold, output: the top needs the pin held no later than the reference
#   edge plus the hold budget. The bound is the pin's early arrival less
#   that time.
# A bound that would loosen the plain check is left out once the clocks
# are propagated, since the plain check is then the real one.
#
# The reference edge is the clock's arrival at the lane's clk pin plus the
# lane's own arrival at its reference register, and the lane pin check counts
# the lane's wire at each pin on the top's side. Both come from the lane's
# extracted layout (sgw_lane_pin_wires_SS.tcl and _FF.tcl, written by
# flow/lane/pin_wires.tcl). Setup bounds use SS, hold bounds FF, so hold is
# bounded only in sessions that hold the fast corner.
#
# Before the clock tree the clocks are ideal, and the timer clocks each lane
# pin early by the lane's latest insertion (its view's clock tree path), so
# that its registers take the ideal edge. The tree then balances the lane's
# mean with the top's, so in these sessions the reference edge is the ideal
# edge itself.
#
# The margins (ps) are kept on every bound, for the estimates before
# extraction and for the top's load on the lane's output wires. The hold
# margin is the larger, because the lane pin check reads an output's hold at
# the top's last load, up to 5 ps after the pin on the twentieth layout
# with the bounds. Bounds are rounded to the step, towards the tighter side,
# so that pins with near bounds share one exception.

source constraints/lane/budgets.tcl

proc lane_budget_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sgw_lane"} {
      lappend lanes [$inst getName]
    }
  }
  lsort -dictionary $lanes
}

proc lane_budget_finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc lane_budget_bits {lane port} {
  set bits {}
  foreach pin [get_pins -quiet $lane/${port}*] {
    set name [string range [get_full_name $pin] [string length $lane/] end]
    if {$name eq $port || ([regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $port)} {
      lappend bits [get_full_name $pin]
    }
  }
  return $bits
}

# The lane's figures of one corner: {insertion {late L early E} wires {bit {rise R fall F}}}.
proc lane_budget_figures {file} {
  namespace eval ::lane_figures {}
  namespace eval ::lane_figures [list source $file]
  set figures [dict create insertion $::lane_figures::lane_reference_insertion wires $::lane_figures::lane_pin_wires]
  namespace delete ::lane_figures
  return $figures
}

set lane_budget_exceptions {}

# Sets the bounds from the session's present timing and returns the number
# of exceptions. HOLD 1 adds the hold bounds.
proc bound_lane_budgets {margin hold_margin step hold} {
  global lane_budgets lane_clk_setup_uncertainty lane_budget_exceptions

  # EARLIER BOUNDS
  # The bounds are taken from the plain checks, and read_sdc keeps
  # exceptions already set.
  foreach exception $lane_budget_exceptions {
    unset_path_exceptions {*}$exception
  }
  set lane_budget_exceptions {}

  set slow [lane_budget_figures $::env(LANE_PIN_WIRES)]
  if {$hold} {
    set fast [lane_budget_figures $::env(LANE_PIN_WIRES_FF)]
  }
  set period [get_property [get_clocks clk] period]
  set propagated [get_property [get_clocks clk] is_propagated]
  set checks [expr {$hold ? {setup hold} : {setup}}]
  set bins {}
  set skipped 0
  set bounded 0
  foreach lane [lane_budget_instances] {
    foreach check $checks {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set figures [expr {$check eq "setup" ? $slow : $fast}]
      set reference($check) 0.0
      if {$propagated} {
        set clock_arrival [get_property [get_pins $lane/clk] arrival_${side}_rise]
        if {![lane_budget_finite $clock_arrival]} {
          error "lane budgets: $lane/clk has no clock arrival"
        }
        set insertion [dict get $figures insertion [expr {$check eq "setup" ? "late" : "early"}]]
        set reference($check) [expr {$clock_arrival + $insertion}]
      }
    }
    dict for {port entry} $lane_budgets {
      lassign $entry way setup_budget hold_budget
      if {$port in {scan_in scan_out}} {
        continue
      }
      foreach pin [lane_budget_bits $lane $port] {
        set bit [string range $pin [string length $lane/] end]
        if {![dict exists $slow wires $bit]} {
          error "lane budgets: no lane wire for $bit in $::env(LANE_PIN_WIRES)"
        }
        foreach check $checks {
          set side [expr {$check eq "setup" ? "max" : "min"}]
          foreach edge {rise fall} {
            set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
            set slack [get_property [get_pins $pin] slack_${side}_$edge]
            if {![lane_budget_finite $arrival] || ![lane_budget_finite $slack]} {
              incr skipped
              continue
            }
            set edge_time $reference($check)
            if {$check eq "setup"} {
              set wire [dict get $slow wires $bit $edge]
              if {$way eq "input"} {
                set bound [expr {$period + $edge_time - ($arrival + $slack) + $setup_budget - $wire - $margin}]
              } else {
                set bound [expr {$arrival - $wire - $edge_time + $lane_clk_setup_uncertainty + $setup_budget - $margin}]
              }
              if {$propagated && $bound >= $period} {
                continue
              }
              set bound [expr {$step * floor($bound / $step)}]
            } else {
              if {$way eq "input"} {
                set bound [expr {$edge_time + $hold_budget + $hold_margin - ($arrival - $slack)}]
              } else {
                set bound [expr {$arrival - $edge_time - $hold_budget + $hold_margin}]
              }
              if {$propagated && $bound <= 0} {
                continue
              }
              set bound [expr {$step * ceil($bound / $step)}]
            }
            dict lappend bins [list $check $way $edge $bound] $pin
            incr bounded
          }
        }
      }
    }
  }

  # EXCEPTIONS
  set count 0
  dict for {key pins} $bins {
    lassign $key check way edge bound
    set exception [list -$check -${edge}_[expr {$way eq "input" ? "to" : "through"}] [get_pins $pins]]
    if {$check eq "setup"} {
      set_max_delay $bound {*}[lrange $exception 1 end]
    } else {
      set_min_delay $bound {*}[lrange $exception 1 end]
    }
    lappend lane_budget_exceptions $exception
    incr count
  }
  puts [format "LANE BUDGETS %s: %d pin edges bounded in %d exceptions, %d untimed, margins %.1f and %.1f ps, clocks %s" \
    [join $checks " and "] $bounded $count $skipped $margin $hold_margin [expr {$propagated ? "propagated" : "ideal"}]]
  return $count
}

# The sessions' entry: bounds where the level's config asks for them. HOLD
# 1 where the session holds the fast corner.
proc apply_lane_budgets {{hold 0}} {
  global lane_budget_bound lane_budget_margin lane_budget_hold_margin lane_budget_step
  if {![info exists lane_budget_bound] || !$lane_budget_bound} {
    return 0
  }
  bound_lane_budgets $lane_budget_margin $lane_budget_hold_margin $lane_budget_step $hold
}
