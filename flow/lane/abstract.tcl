source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/lane/config.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Every layer that the lane routes on is blocked whole. The lane's signals
# end on $max_routing_layer, so the layers above it hold only the supply
# straps, which are pins of the view. Their blockages are taken out, and the
# top runs its horizontal buses over the lanes on M6 between the straps.
set lef $::env(VIEWS_DIR)/sgw_lane.lef
write_abstract_lef -bloat_occupied_layers $lef
set open_layers {}
set above 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$above && [$layer getName] ni {M7 M8 M9 Pad}} {
    lappend open_layers [$layer getName]
  }
  if {[$layer getName] eq $max_routing_layer} {
    set above 1
  }
}
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $open_layers}]
  }
  if {!($in_obs && $skip)} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "ABSTRACT blockages left out on [join $open_layers {, }]"
