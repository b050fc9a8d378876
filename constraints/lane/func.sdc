# CLOCKS
create_clock -name clk -period 781.25 [get_ports clk]

# clk_q is made from clk at the top's clock center, so the two are one family
# with a common edge at 0 and every path between them is timed.
create_clock -name clk_q -period 3125 [get_ports clk_q]

# The top's trees reach the lane pins at these times (nominal, the mean over
# the eight lanes in the top's thirteenth routed layout), so the crossings
# inside the lane are timed at their real phase. The partition's timing views
# leave them out, because the top adds its own arrival.
if {![info exists ::lane_view]} {
  set pin_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : \
    ([info exists ::env(CORNER)] ? $::env(CORNER) : "SS")}]
  set pin_arrival [dict get {SS {460 645} TT {342 462} FF {273 358}} $pin_corner]
  set_clock_latency -source [lindex $pin_arrival 0] [get_clocks clk]
  set_clock_latency -source [lindex $pin_arrival 1] [get_clocks clk_q]
}

set_clock_uncertainty -setup 23.4375 [get_clocks clk]
set_clock_uncertainty -setup 93.75 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_q}]

# The top's clk and clk_q branches part at the divider, and its 5% derate on
# them moves the pins apart by more than the lane's own derate covers. Flat
# timing of the thirteenth layout gives, over all lanes, clk_q at least
# 120 ps (SS), 73 (TT) and 47 (FF) after clk for a setup check from clk and
# at most 238, 160 and 117 ps for a hold check, so the crossings carry the
# difference from the nominal pins on top of their own uncertainty.
if {![info exists ::lane_view]} {
  set pin_ocv [dict get {SS {65 53} TT {47 40} FF {38 32}} $pin_corner]
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_q] -setup [expr {93.75 + [lindex $pin_ocv 0]}]
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_q] -hold [expr {8 + [lindex $pin_ocv 1]}]
  set_clock_uncertainty -from [get_clocks clk_q] -to [get_clocks clk] -setup [expr {23.4375 + [lindex $pin_ocv 1]}]
  set_clock_uncertainty -from [get_clocks clk_q] -to [get_clocks clk] -hold [expr {8 + [lindex $pin_ocv 0]}]
}

# MODE
# Functional mode holds the scan controls low. The lane's timing view leaves
# scan_mode free: the chains end on gates of scan_mode, and the view keeps
# their arcs to scan_out for the top's shift mode.
if {![info exists ::lane_view]} {
  set_case_analysis 0 [get_ports scan_mode]
}
# Scan enable is low in functional mode.
# The timer checks the scan registers' SI pins whatever scan_en holds, so
# the layout's repair sees the shift paths in this mode too.
set_case_analysis 0 [get_ports scan_en]

# DERATES
source constraints/derates.tcl
sgw_derate {fakeram7_64x256 fakeregfile_128x64}

# PINS
# The partition views are written without driving cells, because the timing
# model would add the driver to every arc. constraints/lane/view.sdc sets
# lane_view to leave them out.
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

# TOP INTERFACE IN CLK
source /opt/signoff/sdc.tcl
source constraints/lane/budgets.tcl

# Every port's window counts from the register at the lane's mean latency.
# The scan ports are idle in functional mode and keep the top's 40% of the
# cycle, which their paths of one register meet without an exception.
set clk_edge [at_mean_arrival clk]
dict for {port entry} $lane_budgets {
  lassign $entry way setup hold
  if {$way eq "input"} {
    set_input_delay {*}$clk_edge -max $setup [get_ports $port]
    set_input_delay {*}$clk_edge -min $hold [get_ports $port]
  } else {
    set_output_delay {*}$clk_edge -max $setup [get_ports $port]
    set_output_delay {*}$clk_edge -min [expr {-$hold}] [get_ports $port]
  }
}

# FRAGMENT STREAM IN CLK_Q
set clk_q_edge [at_mean_arrival clk_q]

# The reset of the output stage comes from a top clk_q register.
set_input_delay {*}$clk_q_edge -max [expr {0.4 * 3125}] [get_ports rst_q_n]
set_input_delay {*}$clk_q_edge -min 0 [get_ports rst_q_n]

# The output register reaches its pin within 250 ps, and the top's wire to
# the DMA port and the 1.7 ns outside share the rest of the cycle.
set_output_delay {*}$clk_q_edge -max [expr {3125 - 93.75 - 250}] [get_ports {frag_valid frag_data}]
set_output_delay {*}$clk_q_edge -min 0 [get_ports {frag_valid frag_data}]

# dma_ready arrives 1.7 ns after the edge and takes up to 600 ps of top wire
# to reach the lane.
set_input_delay {*}$clk_q_edge -max [expr {1700 + 600}] [get_ports frag_ready]
set_input_delay {*}$clk_q_edge -min 0 [get_ports frag_ready]
