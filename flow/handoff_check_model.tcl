source flow/settings.tcl
set library_corner [dict get $corner_libraries $::env(CORNER)]
foreach group {SEQ INVBUF} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_${library_corner}_nldm_*.lib*]] 0]
}
read_liberty $::env(MODEL)
# the parent of the mode that the check reads; fast mode's is also the LEF check's
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "fast"}]
read_verilog [expr {$mode eq "fast" ? "tests/cases/handoff_top.v" : "tests/cases/handoff_top_$mode.v"}]
link_design handoff_top
set flat 0
read_sdc tests/cases/handoff_top.sdc

set ports [get_pins {u_pfe/req_valid u_pfe/rdreq_valid}]
report_checks -path_delay max -through $ports -group_path_count 2 -format full_clock_expanded -digits 2
report_checks -path_delay min -through $ports -group_path_count 2 -format full_clock_expanded -digits 2

# the worst of the two port paths, in the form of the flow's reports
foreach path_delay {max min} {
  set path [find_timing_paths -path_delay $path_delay -through $ports]
  if {[llength $path] != 1} {
    puts "no $path_delay path through the block's ports"
    exit 1
  }
  puts [format "worst slack %s %.2f" $path_delay [get_property $path slack]]
}
