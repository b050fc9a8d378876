# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps reach only the band, channels and edge strips, since
# the lanes block M1 to M6. The M7 straps run over the whole die in the kept
# tracks of every reserved period, one VDD and one VSS strap a period, and
# are the top's supply pins.
set m7_strap_pitch [expr {$m7_period * $m7_pitch}]
set m7_strap_offset [expr {$m7_offset + $m7_vdd_track * $m7_pitch}]
set m7_strap_spacing [expr {($m7_vss_track - $m7_vdd_track) * $m7_pitch - $m7_strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the cut spacing rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sgw_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_cut_pitch

# BAND MACROS
define_pdn_grid -name band_macros -voltage_domains CORE -macro -cells [list $tag_macro $ort_macro] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid band_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid band_macros -layers {M4 M5}
add_pdn_connect -grid band_macros -layers {M5 M6}
