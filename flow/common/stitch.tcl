proc scan_plain_name {name} {
  return [string map {\\ ""} $name]
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Moves an instance pin to another net and keeps the old net, so that the
# tie cells left without loads can be removed afterwards.
proc scan_reconnect {iterm net} {
  global scan_old_nets
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set scan_old_nets [$old getName] 1
  }
  $iterm connect $net
}

# Removes the tie cells whose nets lost their last load to stitching.
proc scan_remove_ties {} {
  global scan_old_nets
  set block [ord::get_db_block]
  set removed 0
  dict for {name _} $scan_old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        puts "SCAN warning: [scan_plain_name $name] lost its loads but is driven by [[$driver getInst] getName]"
        continue
      }
      odb::dbInst_destroy [$driver getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set scan_old_nets {}
  return $removed
}

proc scan_path_length {centers} {
  set length 0
  set previous [lindex $centers 0]
  foreach center [lrange $centers 1 end] {
    incr length [scan_distance $previous $center]
    set previous $center
  }
  return $length
}

# Orders registers along a serpentine of strips. Strips run along x or y,
# and of three widths around the one that is shortest for evenly spread
# cells, the shortest path is kept. Returns its four ways through (either
# end first, strips turned either way) with their ends.
proc scan_serpentine {insts} {
  set centers [dict create]
  foreach inst $insts {
    dict set centers $inst [scan_center $inst]
  }
  set xs [lsort -integer [lmap {inst center} $centers {lindex $center 0}]]
  set ys [lsort -integer [lmap {inst center} $centers {lindex $center 1}]]
  set low [list [lindex $xs 0] [lindex $ys 0]]
  set extent [list [expr {max(1, [lindex $xs end] - [lindex $xs 0])}] \
    [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]]
  set count [llength $insts]

  set best_length {}
  foreach along {0 1} {
    set across [expr {1 - $along}]
    set span [lindex $extent $across]
    set ideal [expr {sqrt(3.0 * [lindex $extent 0] * [lindex $extent 1] / $count)}]
    foreach scale {0.5 1.0 2.0} {
      set strip [expr {max(1, int($ideal * $scale))}]
      set ways {}
      foreach parity {0 1} {
        set keyed {}
        dict for {inst center} $centers {
          set index [expr {([lindex $center $along] - [lindex $low $along]) / $strip}]
          set position [expr {[lindex $center $across] - [lindex $low $across]}]
          if {($index + $parity) % 2} {
            set position [expr {$span - $position}]
          }
          lappend keyed [list [expr {$index * ($span + 1) + $position}] $inst]
        }
        set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        lappend ways $order [lreverse $order]
      }
      set length [scan_path_length [lmap inst [lindex $ways 0] {dict get $centers $inst}]]
      if {$best_length eq "" || $length < $best_length} {
        set best_length $length
        set best $ways
      }
    }
  }
  return [lmap order $best {
    list $order [dict get $centers [lindex $order 0]] [dict get $centers [lindex $order end]]
  }]
}

proc scan_clock {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "SCAN [scan_plain_name [$inst getName]] has clocks {$clocks}, not one"
  }
  return [lindex $clocks 0]
}

# Stitches every scan register of the block into chains on scan_in[bit] to
# scan_out[bit] for bits first to first + count - 1, and writes the chain
# file for the shift simulation.
# Each chain ends on a two-input AND (gate_cell) of its last register and
# scan_mode, so that scan_out holds 0 in functional mode: the last register
# of a chain may have no reset, and its unknown value reached scan_out from
# reset on in the four-state check of the finished netlists.
proc stitch_scan_chains {count first flop_pattern clock_order sync_pattern lockup_cell gate_cell chain_file} {
  global scan_old_nets
  set scan_old_nets {}
  set block [ord::get_db_block]
  set db [ord::get_db]

  # REGISTERS BY CLOCK
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      dict lappend domains [scan_clock $inst] $inst
    }
  }
  if {[dict size $domains] == 0} {
    error "SCAN no register matches $flop_pattern"
  }
  foreach name [dict keys $domains] {
    if {$name ni $clock_order} {
      error "SCAN clock $name is missing from the scan clock order {$clock_order}"
    }
  }
  set names [lmap name $clock_order {
    if {![dict exists $domains $name]} {continue}
    set name
  }]

  # ORDER
  # Each clock's registers follow one serpentine, and the clocks follow
  # each other in the given order. The joined sequence is cut into chains of
  # equal length, so a chain crosses trees only where one clock's registers
  # end.
  set centers {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend centers [scan_center [$block findBTerm "scan_in\[$bit\]"]]
  }
  set from [list [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 1}]] / $count}]]

  # Each clock's way through is chosen so that the joins, from the scan
  # inputs to the first clock and from each clock to the next, are shortest
  # in sum.
  set ways [lmap name $names {scan_serpentine [dict get $domains $name]}]
  set costs [lmap way [lindex $ways 0] {scan_distance $from [lindex $way 1]}]
  set choices [lmap way [lindex $ways 0] {list}]
  foreach options [lrange $ways 1 end] previous [lrange $ways 0 end-1] {
    set next_costs {}
    set next_choices {}
    foreach option $options {
      set best {}
      foreach way $previous cost $costs choice $choices index {0 1 2 3} {
        set sum [expr {$cost + [scan_distance [lindex $way 2] [lindex $option 1]]}]
        if {$best eq "" || $sum < [lindex $best 0]} {
          set best [list $sum [concat $choice $index]]
        }
      }
      lappend next_costs [lindex $best 0]
      lappend next_choices [lindex $best 1]
    }
    set costs $next_costs
    set choices $next_choices
  }
  set last [lsearch -exact $costs [tcl::mathfunc::min {*}$costs]]
  set picks [concat [lindex $choices $last] $last]

  set sequence {}
  set clock_of {}
  foreach name $names options $ways pick $picks {
    set order [lindex $options $pick 0]
    foreach inst $order {
      dict set clock_of $inst $name
    }
    lappend sequence {*}$order
  }

  set total [llength $sequence]
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
  }

  # SYNCHRONIZER ENDS
  # A chain must not end on a synchronizer's first stage, so that register
  # trades places with the nearest earlier one of its clock.
  set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    if {$sync_pattern ne "" && [regexp -- $sync_pattern [scan_plain_name [[lindex $chain $last] getName]]]} {
      set clock [dict get $clock_of [lindex $chain $last]]
      set swapped 0
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {[dict get $clock_of $inst] eq $clock && ![regexp -- $sync_pattern [scan_plain_name [$inst getName]]]} {
          set end [lindex $chain $last]
          lset chain $last $inst
          lset chain $index $end
          set swapped 1
          break
        }
      }
      if {!$swapped} {
        error "SCAN no register can take the end of a chain from [scan_plain_name [[lindex $chain $last] getName]]"
      }
    }
    set chain
  }]

  # STITCH
  set scan_en [[$block findBTerm scan_en] getNet]
  set lockup_master [$db findMaster $lockup_cell]
  set gate_master [$db findMaster $gate_cell]
  lassign [scan_pins $gate_master INPUT] gate_data gate_enable
  set gate_out [lindex [scan_pins $gate_master OUTPUT] 0]
  if {$gate_master eq "NULL" || $gate_enable eq "" || $gate_out eq ""} {
    error "SCAN chain-end gate $gate_cell is not a two-input cell of this library"
  }
  set scan_mode_port [$block findBTerm scan_mode]
  if {$scan_mode_port eq "NULL"} {
    error "SCAN the block has no scan_mode port for the chain-end gates"
  }
  set scan_mode [$scan_mode_port getNet]
  if {$scan_mode eq "NULL"} {
    set scan_mode [odb::dbNet_create $block scan_mode]
    $scan_mode_port connect $scan_mode
  }
  set out [open $chain_file w]
  puts $out "# chain order instance kind clock inverting"
  set summary {}
  set bit $first
  foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set previous_inst NULL
    set order 0
    set latches 0
    set clocks {}
    foreach inst $chain {
      set clock [dict get $clock_of $inst]
      if {$previous_inst ne "NULL" && [dict get $clock_of $previous_inst] ne $clock} {
        # Lockup latch, open while the launching clock is low, so that the
        # capturing register on the other tree still sees the old value.
        set name scan_lockup_${bit}_$latches
        set latch [odb::dbInst_create $block $lockup_master $name]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        puts $out "$bit $order $name lockup [dict get $clock_of $previous_inst] no"
        incr order
        incr latches
      }
      scan_reconnect [$inst findITerm SI] $previous
      scan_reconnect [$inst findITerm SE] $scan_en
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block scan_chain_${bit}_$order]
      }
      set previous [$qn getNet]
      set previous_inst $inst
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      puts $out "$bit $order [scan_plain_name [$inst getName]] register $clock yes"
      incr order
    }

    # CHAIN END
    # The gate stands at the last register. The port keeps its output buffer
    # where there is one, and only its input moves from the tie to the gate;
    # else the gate drives the port.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm $gate_data] connect $previous
    [$gate findITerm $gate_enable] connect $scan_mode
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set driver [scan_driver $port_net]
    set inputs {}
    if {$driver ne "NULL"} {
      set inputs [scan_pins [[$driver getInst] getMaster] INPUT]
    }
    if {[llength $inputs] == 1} {
      set gated [odb::dbNet_create $block scan_out_gated_$bit]
      [$gate findITerm $gate_out] connect $gated
      scan_reconnect [[$driver getInst] findITerm [lindex $inputs 0]] $gated
    } else {
      if {[llength [$port_net getITerms]] > ($driver ne "NULL")} {
        error "SCAN scan_out\[$bit\] has loads inside the block"
      }
      if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$old getMaster] getName]]} {
          odb::dbInst_destroy $old
        }
      }
      [$gate findITerm $gate_out] connect $port_net
    }
    lappend summary [list $bit [llength $chain] $latches $clocks [scan_plain_name [[lindex $chain end] getName]]]
    incr bit
  }
  close $out

  set removed [scan_remove_ties]
  set lengths [lmap item $summary {lindex $item 1}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "SCAN chains are not balanced: $lengths"
  }
  foreach item $summary {
    lassign $item bit registers latches clocks end
    puts [format "SCAN chain %2d: %5d registers, %d lockup latches, clocks %s, ends on %s" \
      $bit $registers $latches [join $clocks ", "] $end]
  }
  puts "SCAN $total registers in $count chains, $removed tie cells removed"
}

# Every clock gate takes scan_en on its test enable, so that shift reaches
# the gated registers.
proc connect_clock_gates {gate_pattern} {
  global scan_old_nets
  set scan_old_nets {}
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [[$inst getMaster] getName]]} {
      scan_reconnect [$inst findITerm SE] $scan_en
      incr gates
    }
  }
  set removed [scan_remove_ties]
  puts "SCAN $gates clock gates on scan_en, $removed tie cells removed"
}

# The scan_en tree from the port to its loads: buffers, levels, the largest
# fanout of a net in it, and the levels at which block pins hang.
proc report_scan_enable {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set level 0
  set largest 0
  set loads 0
  set block_levels {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend block_levels $level
          incr loads
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr loads
        }
      }
      set largest [expr {max($largest, $fanout)}]
    }
    set nets $next
    if {[llength $nets]} {
      incr level
    }
  }
  set line "SCAN scan_en tree: $loads loads, $buffers buffers in $level levels, largest fanout $largest"
  if {[llength $block_levels]} {
    append line ", block pins at levels [tcl::mathfunc::min {*}$block_levels] to [tcl::mathfunc::max {*}$block_levels]"
  }
  puts $line
}
