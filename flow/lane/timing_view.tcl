source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

# One corner's libraries only: with several corners loaded, every view gets
# the slow corner's clock-to-output.
read_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name sgw_lane_$corner -cell_name sgw_lane \
  $::env(VIEWS_DIR)/sgw_lane_$corner.lib
