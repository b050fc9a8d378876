source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

# The chip sees the walker as a block: every layer that it uses is blocked
# whole, and its supply pins are the M7 straps.
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sgw.lef
