# FLOORPLAN
set site_name asap7sc7p5t
set edge_strip 6.0
set lane_channel 10.0
set max_lane_channel 12.0
# The plan's 44 um band left the first global route of the top 18% of the die
# over capacity, up to five times over in the band where the response bus
# crosses the tag array and the ORT (their macros block M1 to M4).
set band_height 60.0
set lane_pin_layers {M3 M5}    ;# vertical layers of the lane's pins

# BAND MACROS
set tag_macro fakeregfile_32x46
set ort_macro fakeregfile_128x64
set pin_channel 5.0            ;# between the pin edges of a macro pair
set pair_gap 1.0               ;# between the backs of two pairs
set center_gap 12.0            ;# from the clock center to the nearest macro
set macro_halo 1.0

# UNIT REGIONS
# Patterns are regular expressions on instance names, backslashes removed.
set column_pattern {^u_rsp_path\.u_column_%d\.}
set column_half_width 25.0
# Regions held the inner copies against their outer edges, where the global
# and detailed routes overflowed (runs/sgw-route.rst). Without them the top
# routed globally with one gcell edge over and met setup at SS after route.
set column_regions 0
set clock_pattern {^u_clocks\.}
set clock_half_width 8.0

# M7 RESERVATION
set m7_period 78               ;# tracks
set m7_reserved 26             ;# tracks at the start of every period

# PINS
set north_ports {cxl_*}
set south_ports {qm_* dma_*}
set west_ports {clk div_sync pclk scan_clk por_n rst_n presetn scan_mode scan_en scan_in* scan_out* apb_*}
set frag_width 104             ;# dma_frag bits of one lane
set pin_spare 0.1              ;# spare share of the sites in a pin window
set north_layers {M7}
set south_layers {M7}
set west_layers {M4}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# POWER
# One VDD and one VSS M7 strap in the kept tracks of every reserved period.
# Sign-off feeds a lane's current in at the middle of each of its M6 supply
# pins, which lies on track 52 of a period. With the straps on tracks 39 and
# 65 the fourteenth layout dropped 11.5 mV along the last 0.85 um of those
# pins, and on tracks 47 and 57 the fifteenth 9.63 mV on VDD and 7.8 mV on
# VSS. VDD, the worse, now passes 0.27 um from it and VSS 0.37 um.
set m7_strap_width 0.544
set m7_vdd_track 48            ;# track within the period, at the strap centre
set m7_vss_track 58
set m7_band_track 70           ;# third strap over the band's register files
set v6_cut_pitch {0.078 0.078}

# LANE PIN BUDGETS
# The placement and repair sessions bound the top's side of every lane clk
# pin by the lane's budget for it (flow/sgw/lane_budgets.tcl).
set lane_budget_bound 1
set lane_budget_margin 5.0             ;# ps, setup
set lane_budget_hold_margin 10.0       ;# ps
set lane_budget_step 2.0               ;# ps

# PLACEMENT
set place_density 0.60
set place_seed 1
set setup_margin 10.0          ;# ps
set setup_passes 20

# SCAN
set scan_flop_pattern {DFFHQNx*}
# The dividers stay plain flops. The tree clocks them at the trunk, some
# 500 ps ahead of the leaves, so a chain link out of them missed hold by
# 464 ps (SS, after the tree); shift mode bypasses them in the clock muxes.
set scan_exclude {u_clocks.clk_h_divider* u_clocks.clk_q_divider*}
set scan_tie_cell TIELOx1_ASAP7_75t_R
set scan_register_pattern {SDFHx*}
set scan_chains 4
# Chains run through the clocks in this order. pclk borders clk alone,
# because the SDC bounds only the clk crossings of pclk, and a lockup
# latch of clk_h or clk_q before a pclk register fails setup in func.
set scan_clock_order {clk_h clk_q clk pclk}
set scan_first_bit 32
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
# Input port buffers (flow/sgw/place.tcl).
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_gate_pattern {ICGx*}
# First stages of the sgw_sync instances, which no chain may end on.
set scan_sync_first {_sync\.first(\[[0-9]+\])?\$}

# CLOCK TREE
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 25            ;# ps, within a domain, before the late branches
set cts_cluster_size 16
set crossing_delay 60          ;# ps, late branch of clk crossing registers
set cts_setup_margin 10        ;# ps
set cts_hold_margin 10         ;# ps
set clk_mux_instance {u_clocks.u_clk_mux.u_mux}
set clk_mux_cell AO22x2_ASAP7_75t_R  ;# sized at the tree stage (flow/sgw/cts.tcl)
set clk_h_mux_instance {u_clocks.u_clk_h_mux.u_mux}
set clk_q_mux_instance {u_clocks.u_clk_q_mux.u_mux}
set pclk_mux_instance {u_clocks.u_pclk_mux.u_mux}
# The phase counter samples div_sync on the dividers' edge, so it is clocked
# with them at the trunk. Down the tree, div_sync into it needed 450 ps of
# hold delay at FF from the clk pin, which left 19 ps of setup at SS.
set divider_pattern {^u_clocks\.(clk_[hq]_divider|phase)}
set divided_latency 765        ;# ps, mean at the registers at SS
set divided_latency_tolerance 10
set divided_max_buffers 16
set divided_delay_buffer BUFx2_ASAP7_75t_R
set clk_latency 645            ;# ps, mean at the registers at SS
set clk_latency_tolerance 10
set clk_trunk_max_buffers 16
set clk_trunk_buffer BUFx4_ASAP7_75t_L
# Placement parasitics read the tree slower than its extraction (see
# flow/sgw/latency.tcl); global routes read it slower still (clk 665 ps
# against 644 at placement on one run), so the means are set at the tree
# stage, aimed above the targets by this much (ps). The gap is not steady:
# flat timing read clk 49 ps and clk_q 53 ps below the tree stage on the
# fourteenth layout, whose trunk and phase buffers were few, and 14 and 7 ps
# below on the fifteenth, which had 2 and 4 of them.
set placement_latency_bias {clk 15 clk_h 15 clk_q 20}
set route_setup_margin 5       ;# ps
set route_hold_margin 8        ;# ps
set routed_setup_margin 5      ;# ps
set routed_hold_margin 5       ;# ps
# Sign-off read two cxl_data port paths 7.7 ps worse in shift mode than the
# flow's shift session at SS (+5.2 against -2.5 ps).
# Flat timing of the twenty-second layout read the same ports 3.6 ps short in
# shift mode at SS, where this session had aimed at 20 ps.
set routed_shift_hold_margin 35 ;# ps
# scan_en's tree is held by case analysis in both modes. The thirteenth
# layout reached the ORT's SE pins with 0.534 ns at SS, from a BUFx2 that
# drove 58 of them over 60 um.
set slew_ports {scan_en}
# scan_en's leaves (flow/sgw/scan_tree.tcl): a buffer for at most this many
# SE pins within one square of the grid.
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_leaf_bin 30     ;# um
set scan_enable_leaf_loads 20
# Sign-off read four pins on a lane's scan_out net at 0.3226 ns against the
# 0.32 ns limit, where the flow's session met it.
set routed_slew_margin 3       ;# percent
# The router's passes are capped, so that a route that does not close still
# ends in a layout. The route stage repairs setup and hold on the global
# routes, without repair_design:
# on the fourth layout that repair put 22,629 buffers into 20,207 long nets,
# and the detailed route began from 46,582 violations, where the layout
# without it met sign-off's slew and capacitance limits on every net but
# scan_mode's.
# With the ORT's pins clear of the M5 tracks the fifth layout's detailed
# route closed, and the ECO repairs timing on the extracted routes.
set droute_end_iter 10
# The hold buffer recovery (flow/common/hold_recovery.tcl) takes hold
# buffers off paths within 5 ps of setup at SS, and leaves at least 30 ps
# of hold on each in every mode at SS and FF. Sign-off read a tag register
# file's data pin 26.6 ps short of hold at FF where the twenty-third layout's
# recovery had left 10 ps by its own measure.
set recover_setup_margin 5      ;# ps
set recover_hold_margin 30      ;# ps
# The route fix (flow/common/route_fix.tcl): buffers on pins over 288 ps,
# sign-off's 0.32 ns less a tenth, with scan_en and scan_mode freed, since
# sign-off checks slews whatever the case analysis holds; pins of a net
# within 20 um share a buffer, up to 16 of them.
set fix_slew_limit 288          ;# ps
set fix_free_ports {scan_en scan_mode}
set fix_group 20                ;# um
set fix_group_loads 16
set fix_buffer_cell BUFx4_ASAP7_75t_R
set global_route_repair 1
set global_route_repair_design 0
set routed_repair 1

# FILL
# Gaps take the filler of their neighbours' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
