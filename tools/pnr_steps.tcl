# laypnr's own commands and options, behind procedures that the layout
# scripts in flow/ call. load.tcl sources this file where the make line names
# it (PNR_STEPS_TCL); a script that calls one of these procedures without it
# stops with an unknown command.

# Global placement with a given seed (laypnr's -random_seed).
proc tool_global_placement {seed args} {
  global_placement {*}$args -random_seed $seed
}

# Clock trees: skew bounded to MAX_SKEW within a domain, each pin's
# set_clock_latency built as skew (-latency_as_skew), and, where BALANCE is
# 0, no tree waiting for a later one to spare hold cells (-no_tree_balance).
proc tool_clock_tree {max_skew balance args} {
  set extra [list -max_skew $max_skew -latency_as_skew]
  if {!$balance} {
    lappend extra -no_tree_balance
  }
  clock_tree_synthesis {*}$args {*}$extra
}

# Extraction for timing alone, which keeps no SPEF.
proc tool_extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Opens and dangling wires after routing.
proc tool_check_wiring {} {
  check_wiring
}

# Repair of setup and hold on extracted parasitics, rerouting what changes.
# POLICY all repairs everything. hold_only leaves out repair_design
# (-skip_design): in a shift-mode session, whose setup has nanoseconds to
# spare, that repair put chains of buffers on the top's functional paths
# (runs/sgw-route.rst). missed_hold pads only the ends that miss hold
# (-hold_missed_only), again without repair_design: in the session that
# holds SS and FF, padding every narrow end at FF put in 1,502 buffers, and
# the slew repair at FF 326 more, and each cost setup at SS, so that the
# round was undone.
# SLEW_MARGIN is the percent of each slew limit that the design repair
# keeps in hand (-design_args -slew_margin); 0 keeps none.
proc tool_routed_repair {setup_margin hold_margin rules drc_report policy {slew_margin 0}} {
  set args [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]]
  if {$slew_margin > 0} {
    lappend args -design_args [list -slew_margin $slew_margin]
  }
  switch -- $policy {
    all {}
    hold_only {
      lappend args -skip_design
    }
    missed_hold {
      lappend args -skip_design -hold_args [list -hold_missed_only]
    }
    default {
      error "tool_routed_repair: unknown policy $policy"
    }
  }
  repair_routed_timing {*}$args
}
