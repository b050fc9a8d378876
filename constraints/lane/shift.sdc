# CLOCKS
# In shift mode the top's clock center sends scan_clk out on both lane
# clock pins.
create_clock -name scan_clk -period 10000 [get_ports {clk clk_q}]

# The top's trees bring scan_clk to the two pins at different times, which
# one clock with a source latency cannot state. The lane alone is timed with
# both pins at the same time, and flat timing across both levels times the
# crossings between them at their real arrivals.
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode selects scan_clk at the top.
set_case_analysis 1 [get_ports scan_mode]
# Every scan register shifts.
set_case_analysis 1 [get_ports scan_en]

# DERATES
source constraints/derates.tcl
sgw_derate {fakeram7_64x256 fakeregfile_128x64}

# PINS
if {![info exists ::lane_view]} {
  source constraints/lane/drive.sdc
}
set_load 5 [all_outputs]
# A chain's port buffer can stand far from its scan_out pin, and the top
# reads that pin's slew with its own wire added (0.380 ns against 0.32 ns on
# the seventeenth routed top, 0.346 ns with 15 fF here on the eighteenth).
# The tighter limit makes the lane's repair drive the pin hard.
set_load 15 [get_ports scan_out]
set_max_transition 150 [get_ports scan_out]

# PORTS IN SCAN_CLK
source /opt/signoff/sdc.tcl

set scan_outside [expr {0.4 * 10000}]
set scan_edge [at_mean_arrival scan_clk]

set inputs [get_ports {scan_in rst_n rst_q_n wd_valid wd_walk lr_credit rel_ack_valid rel_ack_slot
  rel_ack_squashed rsp_valid rsp_slot rsp_data sq_valid sq_set sq_ways cfg_prefetch frag_ready}]
set_input_delay {*}$scan_edge -max $scan_outside $inputs
set_input_delay {*}$scan_edge -min 0 $inputs

set_output_delay {*}$scan_edge -max $scan_outside [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
