# Swaps every flop whose master matches flop_pattern for the scan flop of
# the same drive and threshold voltage (DFFHQNx2_ASAP7_75t_R to
# SDFHx2_ASAP7_75t_R). SI and SE are tied low through one tie cell for each
# group of flops until the chains are stitched. Instances that match an
# exclude pattern keep their flop. Returns the number of swapped flops.
proc swap_scan_flops {flop_pattern tie_cell exclude {group 8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $flop_pattern $master_name]} {
      continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend flops $inst
    }
  }

  # SCAN MASTERS
  set masters {}
  foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $masters $master_name]} {
      continue
    }
    if {![regexp {^[A-Z]+x(\d+)_(.*)$} $master_name -> drive suffix]} {
      error "no drive strength in $master_name"
    }
    set scan_master {}
    foreach strength [list $drive 2 3 4] {
      if {$strength < $drive} {
        continue
      }
      set scan_master [$db findMaster SDFHx${strength}_$suffix]
      if {$scan_master ne "NULL" && $scan_master ne ""} {
        break
      }
    }
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "no scan flop for $master_name"
    }
    dict set masters $master_name $scan_master
  }

  # SWAP
  set tie_master [$db findMaster $tie_cell]
  set tie_pin [[lindex [$tie_master getMTerms] 0] getName]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set tie_pin [$mterm getName]
    }
  }
  set count 0
  set tie_net NULL
  foreach inst [lsort -command compare_inst_names $flops] {
    if {$count % $group == 0} {
      set tie_name scan_tie_[expr {$count / $group}]
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      set tie_net [odb::dbNet_create $block ${tie_name}_low]
      [$tie findITerm $tie_pin] connect $tie_net
    }
    replace_flop $inst [dict get $masters [[$inst getMaster] getName]] $tie_net
    incr count
  }
  return $count
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# odb swaps a master only for one with the same pins, so the scan flop is a
# new instance that takes over the old one's name, nets and place.
proc replace_flop {inst scan_master tie_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]
  set module [$inst getModule]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  if {[$inst getPlacementStatus] ne "NONE"} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
}
