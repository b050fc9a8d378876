set design $::env(DESIGN)
set view $::env(VIEW_FILE)
set out_dir $::env(CHECK_DIR)
set mode $::env(MODE)
set result_file $out_dir/${design}_sdc_$mode.txt
file delete -force $result_file
set_thread_count $::env(THREADS)

proc finish {line} {
  set result [open $::result_file w]
  puts $result $line
  puts $line
  close $result
  exit 0
}

# NETLIST AND PARASITICS
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  finish "VIEW spef $::env(SPEF_FILE): FAIL (read: [string trim $message])"
}
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated} $annotation -> unannotated

# CONSTRAINTS
# The hand-off SDC must stand alone: no helper, no variable of the flow.
if {[catch {read_sdc $view} message]} {
  finish "VIEW sdc $view: FAIL (read: [string trim $message])"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_text -> unconstrained
set complaints [llength [lmap line [split $setup_text \n] {
  expr {[string trim $line] eq "" || [string match "  *" $line] ? [continue] : $line}
}]]
puts $setup_text

set slack {}
foreach side {max min} {
  set values [lmap path [find_timing_paths -path_delay $side -group_path_count 1] {get_property $path slack}]
  lappend slack [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
}

set detail "clocks [join $clocks { }], [llength [get_ports *]] ports, $unannotated drivers without parasitics\
  (unloaded ones included), $complaints check_setup warnings with $unconstrained unconstrained endpoints,\
  worst setup [lindex $slack 0] ps, worst hold [lindex $slack 1] ps"
set ok [expr {[llength $clocks] && "none" ni $slack}]
finish "VIEW sdc $view: [expr {$ok ? "PASS" : "FAIL"}] ($detail)"
