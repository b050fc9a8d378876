source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

# One corner's libraries only: with several corners loaded, every view gets
# the slow corner's clock-to-output.
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# The views carry no driving cell, which the model would add to every arc.
# The top's shift SDC sets its drivers with no switch to leave them out, so
# set_driving_cell is set aside while the mode's SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set design $::env(DESIGN)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "${design}_$corner"}]
set view $::env(VIEWS_DIR)/$name.lib
write_timing_model -library_name $name -cell_name $design $view

# AREA
# The model gives the area of the cells inside the block. A chip takes a
# hard block's Liberty area for its footprint, so the view states the
# outline, as the LEF does.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDefUnits]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / ($micron * $micron)}]]
set file [open $view]
set text [read $file]
close $file
if {![regsub "(\n  cell \\(\"?$design\"?\\) \{\n    area : )\[0-9.\]+;" $text "\\1$outline;" text]} {
  error "timing_view: no area of cell $design in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "VIEW $view: area $outline um2, the outline"
