# Scan enable leaves, chain-end gates and output port buffers of the top,
# laid at placement, after the chains are stitched and before repair_design
# (flow/sgw/place.tcl). Every edit goes through odb, as the stitching does.

# SCAN ENABLE LEAVES
# repair_design grows scan_en's tree on placement estimates. On the
# twenty-second layout one BUFx3 of that tree drove 34 SE pins spread over
# 190 um (284 um of routed wire), and sign-off read 0.432 ns at those pins at
# SS, against a limit of 0.32 ns; scan_en is held by case analysis in both
# modes, and the routed repair, in a crowded band, left it. Here the SE pins
# of the top's own cells are grouped on a grid of bin um, at most max_loads
# to a group, nearest in x within a bin, and each group gets a buffer of its
# own at the group's centre. repair_design then builds the tree from the port
# to these leaves and to the lanes' scan_en pins, which stay on the port's
# net.
proc place_scan_enable_leaves {cell bin max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "SCAN ENABLE no master $cell"
  }
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "SCAN ENABLE the block has no scan_en net"
  }
  set root [$port getNet]
  set step [dbu $bin]
  set bins [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $step}],[expr {$y / $step}]" [list $x $y $iterm]
  }
  set leaves 0
  set loads 0
  set largest 0
  dict for {key members} $bins {
    set members [lsort -integer -index 0 $members]
    set groups [expr {([llength $members] + $max_loads - 1) / $max_loads}]
    set size [expr {([llength $members] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      foreach member $group {
        lassign $member x y
        incr sx $x
        incr sy $y
      }
      set n [llength $group]
      # A net and an instance of one name stop the Verilog readers.
      set net [odb::dbNet_create $block scan_en_leaf_net_$leaves]
      set buffer [odb::dbInst_create $block $master scan_en_leaf_$leaves]
      $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $buffer setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          [$buffer findITerm [$mterm getName]] connect $root
        } else {
          [$buffer findITerm [$mterm getName]] connect $net
        }
      }
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr leaves
      incr loads $n
      set largest [expr {max($largest, $n)}]
    }
  }
  puts "SCAN ENABLE $leaves leaf buffers ($cell) for $loads SE pins, at most $largest a leaf, on a $bin um grid"
}

# CHAIN-END GATES AT THEIR PORTS
# The stitching puts each chain's end gate (AND with scan_mode) at the
# chain's last register. Its output is held at 0 in the functional mode, so
# no functional repair sees that net, and on the twenty-second layout two of
# them reached their port buffers on the west edge with 0.88 and 0.84 ns at
# SS. At the top the gate stands at its port's buffer instead, so the long
# wire is the last register's output, which every repair sees.
proc place_chain_end_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![regexp {^scan_out_gate_([0-9]+)$} [$gate getName] -> bit]} {
      continue
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {$port eq "NULL"} {
      error "CHAIN END no port scan_out\[$bit\] for [$gate getName]"
    }
    set target NULL
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $gate} {
        set target [$iterm getInst]
      }
    }
    if {$target ne "NULL"} {
      set box [$target getBBox]
    } else {
      set box [$port getBBox]
    }
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "CHAIN END $moved gates moved to their ports"
}

# OUTPUT PORT BUFFERS
# Inputs get their buffers from buffer_ports. An output whose driver is a
# logic gate gets one here, at its pin, kept from later repairs by
# dont_touch: apb_pready, an AND of the access and the APB reset, reached its
# port from the gate on the twenty-second layout. Buffers, inverters,
# registers and the lanes drive their ports as they are.
proc buffer_logic_outputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "OUTPUT BUFFERS no master $cell"
  }
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock] || [$driver_master isSequential] ||
        [regexp {^(BUF|INV|HB|TIE)} [$driver_master getName]]} {
      continue
    }
    # The driver and any loads inside the block move to a new net, and the
    # buffer drives the port's net alone.
    set name [$port getName]
    set inner [odb::dbNet_create $block "${name}_logic"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $inner
      } else {
        [$buffer findITerm [$mterm getName]] connect $net
      }
    }
    $buffer setDoNotTouch 1
    puts "OUTPUT BUFFERS $name: [$driver_master getName] [[$driver getInst] getName] now drives ${name}_port_buffer"
    incr count
  }
  puts "OUTPUT BUFFERS $count outputs driven by logic got a buffer"
}
