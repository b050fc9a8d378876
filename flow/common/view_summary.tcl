lassign $argv check_dir report_file
set sessions [lrange $argv 2 end]

# Every session leaves a result file of VIEW lines and a log. A session
# without a result stopped before its verdict, which fails.
set rows {}
set failed 0
foreach session $sessions {
  set log $check_dir/$session.log
  set warnings {}
  set errors 0
  if {[file exists $log]} {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {^\[WARNING ([A-Z]+-[0-9]+)\]} $line -> id] || [regexp {^(Warning)\M} $line -> id]} {
        dict incr warnings $id
      } elseif {[regexp {^\[ERROR } $line] || [regexp {^(Error|ERROR)\M} $line]} {
        incr errors
      }
    }
    close $file
  }
  set warning_text [expr {[dict size $warnings] ? [join [lmap {id count} $warnings {string cat $id " x" $count}] ", "] : "none"}]
  if {![file exists $check_dir/$session.txt]} {
    lappend rows "FAIL $session: no result, the session stopped (see $log); warnings $warning_text, errors $errors"
    incr failed
    continue
  }
  set file [open $check_dir/$session.txt]
  set verdicts 0
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^VIEW \S+ \S+: (PASS|FAIL)} $line -> word]} {
      continue
    }
    incr verdicts
    if {$word ne "PASS"} {
      incr failed
    }
    lappend rows "$line\n    warnings $warning_text, errors $errors"
  }
  close $file
  if {!$verdicts} {
    lappend rows "FAIL $session: no verdict in its result (see $log); warnings $warning_text, errors $errors"
    incr failed
  }
}

# LEF PINS AGAINST THE NETLIST
foreach pins [glob -nocomplain $check_dir/*_lef.pins] {
  set design [string range [file tail $pins] 0 end-9]
  set ports_files [lsort [glob -nocomplain $check_dir/${design}_ports_*.txt]]
  if {![llength $ports_files]} {
    lappend rows "FAIL $design: no port list from a timing session to compare the LEF pins with"
    incr failed
    continue
  }
  set lists {}
  foreach name [list $pins [lindex $ports_files 0]] {
    set file [open $name]
    lappend lists [lsort [split [string trim [read $file]] \n]]
    close $file
  }
  if {[lindex $lists 0] eq [lindex $lists 1]} {
    lappend rows "PASS $design: the LEF's [llength [lindex $lists 0]] signal pins are the netlist's ports"
  } else {
    lappend rows "FAIL $design: the LEF's [llength [lindex $lists 0]] signal pins differ from the netlist's\
      [llength [lindex $lists 1]] ports"
    incr failed
  }
}

set verdict [expr {$failed ? "VIEWS: FAIL ($failed failed)" : "VIEWS: PASS ([llength $rows] items)"}]
set file [open $report_file w]
puts $file [join $rows \n]
puts $file $verdict
close $file
puts [join $rows \n]
puts $verdict
exit [expr {$failed ? 1 : 0}]
