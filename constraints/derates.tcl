# On-chip variation of 5% on cells and nets, and 10% on the cell delays of
# the SRAMs, whose models have only a typical view.
proc sgw_derate {macros} {
  set_timing_derate -early -cell_delay -net_delay 0.95
  set_timing_derate -late -cell_delay -net_delay 1.05
  foreach macro $macros {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}
