# Settings of laypnr's repairs for the top's placement stage, sourced by
# flow/sgw/place.tcl before its port buffers and repairs.

# The band is about a tenth full, so the setup repair at placement may spend
# more area for period than its default before it judges a miss out of reach.
set_opt_config -area_per_period 10

# The input port buffers stay through later repairs (laypnr removes a lone
# repeater behind an input otherwise).
set_opt_config -keep_port_buffers 1

# repair_design leaves the net of a port under set_case_analysis with all its
# loads (RSZ-9702): scan_mode reached the lanes and the clock muxes with a
# 2.25 ns slew. -case_ports buffers it too.
set repair_design_args {-case_ports}
