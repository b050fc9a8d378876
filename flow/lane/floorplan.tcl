source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/lane/config.tcl
set_thread_count $::env(THREADS)

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design

# OUTLINE
# The core holds the netlist's cells and the macros at the target
# utilization, with the plan's aspect ratio.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
lassign $plan_outline plan_width plan_height
set aspect [expr {$plan_height / $plan_width}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]
lassign $outline_grid grid_x grid_y
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $grid_x - 1e-6) * $grid_x}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $grid_y - 1e-6) * $grid_y}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_used [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "OUTLINE %s x %s um (plan %s x %s um)" $die_width $die_height $plan_width $plan_height]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_used [expr {100.0 * ($cell_area + $macro_area) / $core_used}]]

# MACROS
# Each master's instances fill its corners in name order. A macro's pins lie
# on its west edge in R0 and on its east edge in MY. The y position is kept
# on the M4 track grid, which is where the macros' M4 pins line up.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
foreach {master_name corners} $macro_plan {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts [$inst getName]
    }
  }
  set insts [lsort -dictionary $insts]
  if {[llength $insts] != [llength $corners] / 2} {
    error "found [llength $insts] $master_name, planned [expr {[llength $corners] / 2}]"
  }
  foreach name $insts {corner orient} $corners {
    set master [[$block findInst $name] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[string match *_west $corner]} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - $width}]
    }
    if {[string match north_* $corner]} {
      set y [expr {(([$core yMax] - $height) / $m4_pitch) * $m4_pitch}]
    } else {
      set y [expr {(([$core yMin] + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]
    }
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
    puts "MACRO $name $master_name $corner $orient at [um $x] [um $y]"
  }
}

# ROWS AND TAPS
# The x halo is the pin channel: every macro sits flush with the core on its
# other x side.
cut_rows -halo_width_x $pin_channel -halo_width_y $macro_halo

# Rows too short for a tap and a few cells get no cells at all.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $row_min_length} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "BLOCKAGE short row [$row getName] [um [$box dx]] um"
    odb::dbRow_destroy $row
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_channel -halo_width_y $macro_halo

# The macros' keep-outs go into the database as halos, pin channel on the
# pin side and the row halo on a side that faces rows.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set halo {}
  foreach side {west south east north} {
    switch $side {
      west  {set flush [expr {[$box xMin] <= [$core xMin]}]}
      east  {set flush [expr {[$box xMax] >= [$core xMax]}]}
      south {set flush [expr {[$box yMin] - [$core yMin] < $m4_pitch}]}
      north {set flush [expr {[$core yMax] - [$box yMax] < $m4_pitch}]}
    }
    if {$flush} {
      lappend halo 0
    } elseif {$side eq $pin_side} {
      lappend halo [dbu $pin_channel]
    } else {
      lappend halo [dbu $macro_halo]
    }
  }
  odb::dbBox_create $inst {*}$halo
}

# POWER GRID
source $::env(FLOW_DIR)/lane/pdn.tcl

# PINS
source $::env(FLOW_DIR)/lane/pins.tcl

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SAVE
set results $::env(RESULTS_DIR)
report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
