source $::env(FLOW_DIR)/common/load.tcl
set_thread_count $::env(THREADS)

# The constraints of one mode as the timer reads them on the finished
# layout at SS, with the port budgets resolved against the tree, in one file
# that needs none of the project's helpers.
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC)
