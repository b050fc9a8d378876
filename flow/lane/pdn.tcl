# SUPPLY NETS
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Straps are sized for the lane's share of the static drop, 0.8% at SS. M6
# straps span the whole width, so the top's M7 straps can land on them
# anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cuts between the straps stand 78 nm apart along M6, as between M6 and M7
# at the top, where pdngen's own arrays broke the deck's cut spacing. Across
# M6 a cut is as long as the strap is wide, so that pitch is 0.288 + 0.034.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.322}

# MACRO GRIDS
# Each macro gets M5 straps of its own on its M4 supply stripes, which the
# core M6 straps take up. A context store macro draws its current through
# only 8.36 um of width, so its straps are 1.08 um apart.
define_pdn_grid -name segment_buffer -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid segment_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid segment_buffer -layers {M4 M5}
add_pdn_connect -grid segment_buffer -layers {M5 M6} -cut_pitch {0.078 0.322}

define_pdn_grid -name context_store -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid context_store -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid context_store -layers {M4 M5}
add_pdn_connect -grid context_store -layers {M5 M6} -cut_pitch {0.078 0.322}

pdngen
