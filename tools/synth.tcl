set level [lindex $argv 0]
set engines [lindex $argv 1]
set folder [lindex $argv 2]
if {$folder eq ""} { set folder build/synth }

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $::env(LEFS) 0]
read_lef -library [lrange $::env(LEFS) 1 end]
set_dont_use $::env(DONT_USE)

# RULES
# Registers keep their names and stay apart, so that sign-off can pair them
# with the RTL, and none holds its complement.
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# Each folder is read with its package first, in the order of synth.mk, since
# the simulator needs the packages before their users. The SRAMs are cells of
# their libraries, so their models are not read.
proc sources {folder package} {
  set others [lsort [glob $folder/*.sv]]
  set index [lsearch -exact $others $folder/$package]
  return [linsert [lreplace $others $index $index] 0 $folder/$package]
}

set common [sources rtl/common sgw_pkg.sv]
set lane [sources rtl/lane sgw_lane_pkg.sv]
switch $level {
  lane {
    set top sgw_lane
    set clocks {clk clk_q}
    set sdc constraints/lane/func.sdc
    if {$engines ne ""} {
      read_rtl -parameter ENGINES=$engines
    }
    read_rtl -top $top {*}$common {*}$lane
  }
  sgw {
    set top sgw
    set clocks {clk clk_h clk_q pclk}
    set sdc constraints/sgw/func.sdc
    read_rtl -top $top -blackbox sgw_lane {*}$common {*}$lane {*}[lsort [glob rtl/top/*.sv]]
  }
  default {
    error "level is lane or sgw, not $level"
  }
}
link_design $top

# CONSTRAINTS
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# CLOCK GATES
# Enables of at least CLOCK_GATE_MIN_BITS register bits become gates of the
# one cell that DONT_USE leaves free. Synthesis ties the test enable low, and
# scan stitching connects it to scan_en.
set gate_cell [expr {[info exists ::env(CLOCK_GATE)] ? $::env(CLOCK_GATE) : ""}]
if {$gate_cell ne ""} {
  set_clock_gating -cells $gate_cell -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# SYNTHESIS
# The hints also hold the stages, and guide the equivalence check through the
# gated registers.
synthesize -stages $folder/$level.stages
write_hints $folder/$level.hints
report_results
report_estimate -path_count 4
foreach clock $clocks {
  puts "\nWorst endpoints captured by $clock"
  report_checks -to [get_clocks $clock] -path_count 20 -format end
}
write_netlist $folder/$top.v

# CELL COUNTS
set counts {}
set areas {}
set unit_flops {}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts $name
  if {![dict exists $areas $name]} {
    if {[catch {get_property $cell area} area] || $area eq ""} { set area 0.0 }
    dict set areas $name $area
  }
  if {[string match DFF* $name] || [string match ICG* $name]} {
    set unit [lindex [split [get_property $cell full_name] .] 0]
    if {$unit eq [get_property $cell full_name]} { set unit (top) }
    dict incr unit_flops "$unit [string range $name 0 2]"
  }
}
set file [open $folder/$level.counts w]
foreach name [lsort [dict keys $counts]] {
  puts $file "[dict get $counts $name] $name [dict get $areas $name]"
}
close $file

# Flops and clock gates of each unit
set file [open $folder/$level.units w]
foreach key [lsort [dict keys $unit_flops]] {
  puts $file "$key [dict get $unit_flops $key]"
}
close $file
