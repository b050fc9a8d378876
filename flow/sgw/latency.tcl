# CLOCK INSERTION DELAY
# The mean latency of each domain at SS, the lanes' registers counted through
# the lane's latency view, and the buffers that bring it up to its target:
# clk trunk buffers between the clk mux and the tree, which the divider
# registers bypass, and phase buffers at the clk_h and clk_q mux outputs.
# Buffers are only added, so a mean above its target stays.
#
# The plan's latencies are nominal, as the clock report measures them
# (midway between early and late), so the derates are lifted while the means
# are taken; the caller reads the SDC again afterwards. Placement parasitics
# read the top's tree slower than the extracted layout: on the first routed
# top, by 40 ps on clk, 24 on clk_h and 44 on clk_q (late arrivals, the
# same database). The tree stage therefore aims above each target by the
# level's placement_latency_bias.
source $::env(FLOW_DIR)/common/crossing.tcl
source $::env(LANE_LATENCY)

proc domain_mean {clock} {
  global lane_latency lane_registers
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      if {[get_property [get_lib_cells -of_objects $cell] name] ne "sgw_lane" || [get_name $pin] ne $clock} {
        continue
      }
      set lane_pins [dict get $lane_registers [get_name $pin]]
      set arrival [expr {[get_property $pin arrival_max_rise] + [dict get $lane_latency [get_name $pin]]}]
      set total [expr {$total + $lane_pins * $arrival}]
      incr count $lane_pins
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

# Returns the number of buffers added. PARASITICS is placement or
# global_routing.
proc balance_latency {parasitics} {
  global clk_mux_instance clk_h_mux_instance clk_q_mux_instance divider_pattern \
    clk_latency clk_latency_tolerance clk_trunk_max_buffers clk_trunk_buffer \
    divided_latency divided_latency_tolerance divided_max_buffers divided_delay_buffer \
    placement_latency_bias
  set block [ord::get_db_block]
  unset_timing_derate
  estimate_parasitics -$parasitics
  set total 0
  set aim [dict create clk $clk_latency clk_h $divided_latency clk_q $divided_latency]
  if {$parasitics eq "placement" && [info exists placement_latency_bias]} {
    dict for {clock bias} $placement_latency_bias {
      dict incr aim $clock $bias
    }
  }

  # CLK TRUNK
  # The trunk's head is the one load of the clk mux output that is neither
  # the mux nor a divider register.
  set clk_mux [$block findInst $clk_mux_instance]
  set clk_root [[$clk_mux findITerm Y] getNet]
  set heads {}
  foreach iterm [$clk_root getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $clk_mux && ![regexp -- $divider_pattern [$inst getName]]} {
      lappend heads $iterm
    }
  }
  if {[llength $heads] != 1} {
    error "clk trunk: expected one tree root on [$clk_root getName], found [llength $heads]"
  }
  set head_pin [lindex $heads 0]
  set location [$clk_mux getLocation]
  set location [list [um [lindex $location 0]] [um [lindex $location 1]]]
  set added 0
  set before [domain_mean clk]
  while {[domain_mean clk] < [dict get $aim clk] - $clk_latency_tolerance && $added < $clk_trunk_max_buffers} {
    set pin_name "[[$head_pin getInst] getName]/[[$head_pin getMTerm] getName]"
    set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell $clk_trunk_buffer \
      -location $location -buffer_name clk_trunk]
    set buffer [$block findInst [get_full_name $buffer]]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set head_pin $iterm
      }
    }
    incr added
    estimate_parasitics -$parasitics
  }
  puts [format "LATENCY %s clk: %.1f ps, %d trunk buffers, %.1f ps (aim %.1f)" $parasitics $before $added \
    [domain_mean clk] [dict get $aim clk]]
  incr total $added

  # DIVIDED CLOCKS
  foreach {clock mux} [list clk_h $clk_h_mux_instance clk_q $clk_q_mux_instance] {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    set location [[$block findInst $mux] getLocation]
    set location [list [um [lindex $location 0]] [um [lindex $location 1]]]
    set added 0
    set before [domain_mean $clock]
    while {[domain_mean $clock] < [dict get $aim $clock] - $divided_latency_tolerance \
        && $added < $divided_max_buffers} {
      insert_buffer -net [$root getName] -buffer_cell $divided_delay_buffer -location $location \
        -buffer_name ${clock}_phase
      incr added
      estimate_parasitics -$parasitics
    }
    puts [format "LATENCY %s %s: %.1f ps, %d phase buffers, %.1f ps (aim %.1f)" $parasitics $clock $before \
      $added [domain_mean $clock] [dict get $aim $clock]]
    incr total $added
  }
  return $total
}

# SHIFT-MODE PHASE
# In shift mode the clk_h and clk_q muxes take scan_clk straight, past the
# dividers, so the divided trees ran about 190 ps earlier against clk than in
# func, and shift-mode hold failed at 485 endpoints, down to -338 ps. Their
# scan inputs now take the clk mux output, which carries scan_clk in shift
# mode, through buffers that match the divider's delay. pclk gets trunk
# buffers at its mux to the clk mean, because its registers meet clk ones in
# the shift chains and paths. Returns the number of buffers added.
proc balance_shift_phase {parasitics} {
  global clk_mux_instance clk_h_mux_instance clk_q_mux_instance pclk_mux_instance \
    divided_delay_buffer divided_max_buffers clk_trunk_buffer clk_trunk_max_buffers \
    divided_latency_tolerance clk_latency_tolerance
  set block [ord::get_db_block]
  unset_timing_derate
  estimate_parasitics -$parasitics
  set clk_root [[[$block findInst $clk_mux_instance] findITerm Y] getNet]
  set total 0

  foreach mux [list $clk_h_mux_instance $clk_q_mux_instance] {
    set inst [$block findInst $mux]
    set scan_pin [$inst findITerm B1]
    set func_pin [$inst findITerm A1]
    $scan_pin disconnect
    $scan_pin connect $clk_root
    estimate_parasitics -$parasitics
    set location [$inst getLocation]
    set location [list [um [lindex $location 0]] [um [lindex $location 1]]]
    set aim [get_property [get_pins $mux/A1] arrival_max_rise]
    set added 0
    while {[get_property [get_pins $mux/B1] arrival_max_rise] < $aim - $divided_latency_tolerance \
        && $added < $divided_max_buffers} {
      insert_buffer -load_pins [list $mux/B1] -buffer_cell $divided_delay_buffer -location $location \
        -buffer_name shift_phase
      incr added
      estimate_parasitics -$parasitics
    }
    puts [format "LATENCY %s %s scan input: %d buffers, %.1f ps against %.1f ps through the divider" \
      $parasitics $mux $added [get_property [get_pins $mux/B1] arrival_max_rise] $aim]
    incr total $added
  }

  set pclk_inst [$block findInst $pclk_mux_instance]
  set pclk_root [[$pclk_inst findITerm Y] getNet]
  set location [$pclk_inst getLocation]
  set location [list [um [lindex $location 0]] [um [lindex $location 1]]]
  set aim [domain_mean clk]
  set added 0
  set before [domain_mean pclk]
  while {[domain_mean pclk] < $aim - $clk_latency_tolerance && $added < $clk_trunk_max_buffers} {
    insert_buffer -net [$pclk_root getName] -buffer_cell $clk_trunk_buffer -location $location \
      -buffer_name pclk_trunk
    incr added
    estimate_parasitics -$parasitics
  }
  puts [format "LATENCY %s pclk: %.1f ps, %d trunk buffers, %.1f ps (aim %.1f, the clk mean)" $parasitics \
    $before $added [domain_mean pclk] $aim]
  incr total $added
  return $total
}

# LANE CLOCK PINS
# The band's registers sit deeper in the top's tree than the lanes' registers
# behind their clock pins (735 against 671 ps at placement on the twelfth
# layout), and flat timing put the clk skew at 149 ps against 120. Buffers in
# front of every lane's clk and clk_q pins bring the lanes' clk registers up
# to the band's plain ones, the same on both pins so that the lane keeps the
# pin offset that it was closed against. The trunk and phase buffers, set
# after this, then move both together. Returns the number of buffers added.
proc lane_clk_mean {lanes} {
  global lane_latency
  set total 0.0
  foreach lane $lanes {
    set total [expr {$total + [get_property [get_pins $lane/clk] arrival_max_rise]}]
  }
  return [expr {$total / [llength $lanes] + [dict get $lane_latency clk]}]
}

proc balance_lane_pins {plain_pins parasitics} {
  global divider_pattern clk_trunk_buffer clk_latency_tolerance clk_trunk_max_buffers
  set block [ord::get_db_block]
  unset_timing_derate
  estimate_parasitics -$parasitics
  set band_pins {}
  foreach pin $plain_pins {
    if {![regexp -- $divider_pattern [string map {\\ ""} $pin]]} {
      lappend band_pins $pin
    }
  }
  set lanes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sgw_lane" ? [$inst getName] : [continue]}
  }]
  set band [mean_arrival $band_pins]
  set before [lane_clk_mean $lanes]
  set rounds 0
  while {[lane_clk_mean $lanes] < $band - $clk_latency_tolerance && $rounds < $clk_trunk_max_buffers} {
    foreach lane $lanes {
      foreach pin {clk clk_q} {
        set box [[[$block findInst $lane] findITerm $pin] getBBox]
        set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -load_pins [list $lane/$pin] -buffer_cell $clk_trunk_buffer -location $location \
          -buffer_name lane_${pin}_delay
      }
    }
    incr rounds
    estimate_parasitics -$parasitics
  }
  puts [format "LATENCY %s lane clk registers: %.1f ps, %d buffers at each lane clock pin, %.1f ps (band plain registers %.1f)" \
    $parasitics $before $rounds [lane_clk_mean $lanes] $band]
  return [expr {$rounds * 2 * [llength $lanes]}]
}
