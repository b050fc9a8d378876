set design $::env(DESIGN)
set view $::env(VIEW_FILE)
set corner $::env(CORNER)
set out_dir $::env(CHECK_DIR)
# The library is named as its file (sgw_lane_SS, sgw_lane_shift_SS).
set library [file rootname [file tail $view]]
set result_file $out_dir/${design}_lib_[string range $library [string length $design]+1 end].txt
file delete -force $result_file
set_thread_count $::env(THREADS)

proc finish {line} {
  set result [open $::result_file w]
  puts $result $line
  puts $line
  close $result
  exit 0
}

# NETLIST
# The netlist is linked first with the cells of the view's corner, and the
# blocks by their own views, so that the view's cell cannot stand in for the
# netlist's module.
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set file [open $out_dir/${design}_ports_$corner.txt w]
puts $file [join [lsort [dict keys $ports]] "\n"]
close $file

# VIEW
if {[catch {read_liberty $view} message]} {
  finish "VIEW lib $view: FAIL (read: [string trim $message])"
}
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  finish "VIEW lib $view: FAIL (no cell $design in library $library)"
}
# AREA
# A hard block's Liberty area is its outline, the LEF's SIZE.
set lef [open $::env(LEF_FILE)]
set lef_text [read $lef]
close $lef
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> width height]} {
  finish "VIEW lib $view: FAIL (no SIZE in $::env(LEF_FILE))"
}
set outline [expr {$width * $height}]
set area [get_property $cell area]
set area_ok [expr {abs($area - $outline) < 0.01}]

set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set pins [get_name $pin] [get_property $pin direction]
}

# PINS AGAINST PORTS
set missing [lsort [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]]
set extra [lsort [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]]
set turned [lsort [lmap name [dict keys $ports] {
  expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
}]]

# ARCS
# An arc set is named "CELL FROM -> TO". A pin on no arc is not timed at all
# by whoever reads the view.
set arcs 0
set timed {}
foreach edge [get_timing_edges -of_objects $cell] {
  if {[regexp {^\S+ (\S+) -> (\S+)$} [get_name $edge] -> from to]} {
    incr arcs
    dict set timed $from 1
    dict set timed $to 1
  }
}
set untimed [lsort [lmap name [dict keys $pins] {expr {[dict exists $timed $name] ? [continue] : $name}}]]

# Pins that the view's mode holds or cuts (the scan ports in the functional
# mode) may stand on no arc. Any other pin on no arc fails, because a block
# whose lanes were missing from its view would leave their outputs so.
set allowed [expr {[info exists ::env(UNTIMED_PINS)] ? $::env(UNTIMED_PINS) : {}}]
set stray [lmap name $untimed {
  expr {[llength [lmap pattern $allowed {expr {[string match $pattern $name] ? 1 : [continue]}}]] ? [continue] : $name}
}]

set detail "cell $design, area [format %.3f $area] um2"
if {!$area_ok} {
  append detail " against the LEF outline [format %.3f $outline]"
}
append detail ", [dict size $pins] pins for [dict size $ports] ports, $arcs arc sets"
foreach {label names} [list "ports missing" $missing "pins not in the netlist" $extra \
                          "directions differ" $turned "pins on no arc" $untimed \
                          "of them not allowed" $stray] {
  if {[llength $names]} {
    append detail ", [llength $names] $label: [lrange $names 0 5]"
  }
}
set ok [expr {$area_ok && ![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $stray] \
  && $arcs > 0}]
finish "VIEW lib $view: [expr {$ok ? "PASS" : "FAIL"}] ($detail)"
