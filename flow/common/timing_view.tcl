source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

# One corner's libraries only: with several corners loaded, every view gets
# the slow corner's clock-to-output.
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set design $::env(DESIGN)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$corner.lib
