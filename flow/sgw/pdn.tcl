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
# The register files draw most of the top's current, since sign-off adds the
# requirement's figure to their Liberty power (design review, row 20). Their
# grid takes M5 as densely as its width table allows and M6 every 1.08 um,
# both joined down to the files' M4 stripes and up to the M7 straps. Its
# halo spares the core straps above and below each file, so that the rows
# beside the file keep their vias up (design review, row 19).
define_pdn_grid -name band_macros -voltage_domains CORE -macro -cells [list $tag_macro $ort_macro] \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid band_macros -layer M5 -width 0.312 -spacing 0.072 -pitch 0.768 -offset 0.2
add_pdn_stripe -grid band_macros -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.5
add_pdn_connect -grid band_macros -layers {M4 M5}
add_pdn_connect -grid band_macros -layers {M5 M6}
add_pdn_connect -grid band_macros -layers {M6 M7} -cut_pitch $v6_cut_pitch

# BAND STRAPS
# Over each register file a third M7 strap takes a kept track beside the
# VDD and VSS straps of every period, VDD and VSS by turns, and is joined to
# the file's M6 straps with the grid's own V6 via. The chip's M8 pair over
# the band lands on it, so that the files' current spreads along three M7
# straps a period instead of two.
proc strap_via {net bottom top} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
  }
  error "no $bottom to $top via on [$net getName]"
}

proc add_band_straps {macros track} {
  global m7_offset m7_pitch m7_period m7_strap_width
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set m7 [[ord::get_db_tech] findLayer M7]
  set half [dbu [expr {$m7_strap_width / 2.0}]]
  set period [expr {$m7_period * $m7_pitch}]
  # The files' M6 straps stop short of their edges.
  set inset 0.45
  set straps 0
  set vias 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] + $inset}]
    set x1 [expr {[um [$box xMax]] - $inset}]
    set y0 [expr {[$box yMin] - [dbu 1.0]}]
    set y1 [expr {[$box yMax] + [dbu 1.0]}]
    set first [expr {int(floor(($x0 - $m7_offset - $track * $m7_pitch) / $period))}]
    for {set index $first} {$m7_offset + ($index * $m7_period + $track) * $m7_pitch <= $x1} {incr index} {
      set x [expr {$m7_offset + ($index * $m7_period + $track) * $m7_pitch}]
      if {$x - $m7_strap_width / 2.0 < $x0 || $x + $m7_strap_width / 2.0 > $x1} {
        continue
      }
      set net [$block findNet [expr {$index % 2 ? "VSS" : "VDD"}]]
      set via [strap_via $net M6 M7]
      set center [dbu $x]
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire $m7 [expr {$center - $half}] $y0 [expr {$center + $half}] $y1 STRIPE
      incr straps
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $m6 || [$shape getDX] <= [$shape getDY]} {
            continue
          }
          if {[$shape xMin] > $center - $half || [$shape xMax] < $center + $half \
              || [$shape yMin] < $y0 || [$shape yMax] > $y1} {
            continue
          }
          odb::dbSBox_create $wire $via $center [expr {([$shape yMin] + [$shape yMax]) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
  puts "band straps: $straps M7 straps with $vias V6 vias"
}
