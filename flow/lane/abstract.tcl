source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The top routes nothing through the lane below M7, so every layer that the
# lane uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sgw_lane.lef
