# The router's own commands stand behind procedures (tool_*) that the make
# line supplies (PNR_STEPS_TCL).
if {[info exists ::env(PNR_STEPS_TCL)] && $::env(PNR_STEPS_TCL) ne ""} {
  source $::env(PNR_STEPS_TCL)
}

# Hardened blocks' views come last, after the cells and SRAMs.
proc block_libraries {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) [block_libraries BLOCK_LIBS]] {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slow and fast corners in one session, for the repair stages after the
# clock tree. Reports and views read one corner at a time.
proc read_corner_libraries {} {
  if {![info exists ::env(FAST_LIB_FILES)] || $::env(FAST_LIB_FILES) eq ""} {
    read_libraries
    return
  }
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) [block_libraries BLOCK_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) [block_libraries BLOCK_LIBS_FF]] {
    read_liberty -corner fast $lib
  }
}
