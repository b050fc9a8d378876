# Settings of laypnr's repairs for the lane's placement stage, sourced by
# flow/lane/place.tcl before its port buffers and repair.

# The input port buffers stay through later repairs (laypnr removes a lone
# repeater behind an input otherwise).
set_opt_config -keep_port_buffers 1
