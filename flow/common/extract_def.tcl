# Extraction of a finished layout from its DEF, for a level whose layout the
# place-and-route session's extractor refuses (RCX-0577 on shorts, see
# 6_final_extraction.rpt). It uses the same extraction rules and writes the
# SPEF that the hand-off and flat timing read. The shorts stay counted by the
# router's DRC report and by sign-off; their nets' parasitics here are those
# of the wires as drawn.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
