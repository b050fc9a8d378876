source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set_thread_count $::env(THREADS)

# HOLD BUFFER RECOVERY
# Repairs that load both corners in one session give a clock the slow
# corner's latency up to its mux at the fast one too, and pad hold misses
# that one corner at a time does not have. On the twenty-third layout's top
# the global-route repair so padded 128 of the 134 paths that missed setup
# at SS (phase[0] to por_release carried 29 hold buffers, 1,059 ps, with
# +141 ps of hold at FF alone), and the ECO could not win setup back.
# RECOVER_STEP measure, one session a corner and mode, writes each hold
# buffer's worst hold slack and its delay. RECOVER_STEP apply, at SS in the
# functional mode, takes hold buffers off each path that misses setup by
# more than recover_setup_margin, while the sum taken off the path at the
# fast corner stays within every measured slack of the buffers taken less
# recover_hold_margin, and routes the cut nets again.

read_libraries
read_db $::env(RECOVER_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
tool_extract_for_timing $::env(RCX_RULES)
set block [ord::get_db_block]

proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

if {$::env(RECOVER_STEP) eq "measure"} {
  set out [open $::env(RECOVER_TABLE) w]
  foreach name [hold_buffers] {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    # A buffer on no timed path has no arrival, and stays as it is.
    if {[catch {expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}} delay]} {
      set slack -1e9
      set delay 0.0
    }
    puts $out "$name $slack $delay"
  }
  close $out
  puts "RECOVER measured [llength [hold_buffers]] hold buffers into $::env(RECOVER_TABLE)"
  exit
}

# APPLY
# Every table must hold every hold buffer, or the step stops.
set tables {}
foreach path $::env(RECOVER_TABLES) {
  set table [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      close $file
      error "RECOVER unread line in $path: $line"
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  lappend tables $table
}
foreach name [hold_buffers] {
  foreach table $tables {
    if {![dict exists $table $name]} {
      error "RECOVER no measure of $name"
    }
  }
}

set removed [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $recover_setup_margin]
foreach path $paths {
  set need [expr {$recover_setup_margin - [get_property $path slack]}]
  set taken 0.0
  # Fast-corner delay taken off this path, and the least slack left, per table.
  set fast [lrepeat [llength $tables] 0.0]
  set room [lrepeat [llength $tables] 1e9]
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {$taken >= $need} {
      break
    }
    set pin_name [get_full_name $pin]
    if {![regexp {^(hold[0-9]+)/Y$} $pin_name -> name] || [dict exists $removed $name]} {
      continue
    }
    set fits 1
    set next_fast {}
    set next_room {}
    foreach table $tables sum $fast least $room {
      lassign [dict get $table $name] slack fast_delay
      set sum [expr {$sum + $fast_delay}]
      set least [expr {min($least, $slack)}]
      if {$least - $sum < $recover_hold_margin} {
        set fits 0
      }
      lappend next_fast $sum
      lappend next_room $least
    }
    if {$fits} {
      dict set removed $name 1
      set taken [expr {$taken + $delay}]
      set fast $next_fast
      set room $next_room
    }
  }
}
puts "RECOVER [llength $paths] paths within $recover_setup_margin ps of setup, [dict size $removed] hold buffers taken off"

if {[dict size $removed]} {
  global_route -start_incremental
  set cut {}
  foreach name [dict keys $removed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend cut [$net getName]
      }
    }
  }
  remove_buffers {*}[dict keys $removed]
  foreach net_name [lsort -unique $cut] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args {}
  if {[info exists droute_end_iter]} {
    set route_args [list -droute_end_iter $droute_end_iter]
  }
  detailed_route -output_drc $::env(RECOVER_DRC) -verbose 1 {*}$route_args
  tool_check_wiring
} else {
  # Nothing is routed again, so the last route's report stands.
  file copy -force $::env(RECOVER_DRC_INPUT) $::env(RECOVER_DRC)
}

# REPORT
tool_extract_for_timing $::env(RCX_RULES)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
clock_summary $::env(RECOVER_TIMING) "Setup and hold at SS after the hold buffer recovery"

# SAVE
write_db $::env(RECOVER_OUTPUT)
