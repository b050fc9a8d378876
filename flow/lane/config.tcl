# FLOORPLAN
set design sgw_lane
set target_utilization 0.63
set plan_outline {124.0 104.0}
set site_name asap7sc7p5t
set core_margin 1.08           ;# 20 sites, 4 rows
# The outline is rounded up to 0.432 um in x (8 sites, 12 M3 and 9 M5
# tracks) and to 0.54 um in y (two rows), so the mirrored north-row copy at
# the top keeps the row and track pattern.
set outline_grid {0.432 0.54}

# MACROS
# Corner and orientation of each master's instances in name order. A
# macro's pins lie on its west edge in R0, so MY turns them east, and both
# columns face the lane's vertical centre line.
set macro_plan {
  fakeram7_64x256    {north_west MY north_east R0}
  fakeregfile_128x64 {south_west MY south_east R0}
}
set pin_channel 4.32           ;# keep-out in front of a macro's pin edge
set macro_halo 1.08            ;# keep-out on the sides that face rows

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25            ;# taps 50 um apart in a row, staggered
set tap_reach 30
set row_min_length 10.8

# PINS
set pin_edge north
set pin_layers {M3 M5}
set pin_layers_over_macros {M5}
set pin_min_tracks 2
set pin_length 0.216
# Port name patterns in four spans from west to east: over the west segment
# buffer, from it to the centre line, from there to the east segment buffer,
# and over that one. clk and clk_q take the two slots at the centre line,
# with the response bus on either side in front of the capture registers.
# The fragment stream has only 250 ps from its output register to the pin,
# so it stays off the macros, where no register can sit near its pin. The
# scan outputs stay off them too, so that each pin's buffer stands beside
# it: driven across the east segment buffer, the pin read 0.185 ns of slew
# at SS against its 150 ps limit.
set pin_spans {
  west_outer {sq_* rel_*}
  west_inner {frag_* rsp_data rsp_valid rsp_slot rst_n clk}
  east_inner {clk_q rst_q_n rsp_data scan_out}
  east_outer {lr_* wd_* cfg_* st_* scan_en scan_in scan_mode}
}
set pin_split_bus rsp_data     ;# low half west, high half east

# POWER
set supply_top_layer M6
set power_net VDD
set ground_net VSS
set supply_voltage 0.63       ;# SS
set input_activity 0.2
set macro_power_w {fakeram7_64x256 0.004 fakeregfile_128x64 0.0025}

# PLACEMENT
set place_density 0.70

# ROUTING
# Signals stop at M5, so that the top can run its horizontal buses over the
# lanes on M6 between the supply straps.
set min_routing_layer M2
set max_routing_layer M5

# SCAN
set scan_flop_pattern {DFFHQNx*}
set scan_exclude {}
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_register_pattern {SDFHx*}
set scan_chains 4
# Chains run through the clocks in this order. scan_in and scan_out are
# budgeted in clk in func, so a chain starts on a clk register, whose SI is
# met at the pin's clk phase, and may end on a clk_q register, which
# launches after clk's edge and so holds scan_out, with setup to spare.
# Started on clk_q, the top's path from its scan_in pin into a lane missed
# setup by 257 ps at placement.
set scan_clock_order {clk clk_q}
set scan_first_bit 0
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_buffer_cell BUFx4_ASAP7_75t_R
# Input port buffers (flow/lane/place.tcl), strong enough to head a reset
# tree.
set port_buffer_cell BUFx4_ASAP7_75t_R
set scan_gate_pattern {ICGx*}
# First stages of the sgw_sync instances, which no chain may end on.
set scan_sync_first {_sync\.first(\[[0-9]+\])?\$}

# CLOCK TREE
set min_clock_layer M4
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25            ;# ps, within a domain, before the late branches
set crossing_delay 60          ;# ps, late branch of clk crossing registers
set cts_setup_margin 10        ;# ps
set cts_hold_margin 10         ;# ps
set cts_cluster_size 16
set route_setup_margin 5       ;# ps
set route_hold_margin 8        ;# ps
set routed_setup_margin 15     ;# ps, room for the FF session's hold repair
set routed_hold_margin 5       ;# ps
# scan_en's tree is held by case analysis in both modes, so the repair never
# saw it: the twenty-second layout reached 78 SE pins with up to 0.390 ns at
# SS. It is freed for the routed slew repair alone, as at the top, and that
# repair keeps the same share of each slew limit in hand.
set slew_ports {scan_en}
set routed_slew_margin 3       ;# percent
# A buffer of the top's clock tree, which drives the clock pins, for the
# insertion delay that the lane reports to the top.
set clock_pin_driver BUFx8_ASAP7_75t_L

# FILL
# Gaps take the filler of their neighbours' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
