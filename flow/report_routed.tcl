source flow/corners.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# the constraints set port loads, which count only once the parasitics are read again
read_spef $build/6_final.spef

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# insertion from the clock port through the switch, and its spread, without derates, over the core clock's registers
# and, apart, its memories
set core_clock [dict get {fast core_mclk alternate core_lclk shift core_tclk} $mode]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set arrivals {registers {} memories {}}
set unclocked 0
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set kind [expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? "memories" : "registers"}]
  if {$arrival > -1e30} { dict lappend arrivals $kind $arrival } else { incr unclocked }
}
dict for {kind values} $arrivals {
  set values [lsort -real $values]
  puts [format "clock %s %s: %d clock pins, arrival %.1f to %.1f ps, spread %.1f ps" $core_clock $kind [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts "clock $core_clock: $unclocked register clock pins without arrival in this mode"
