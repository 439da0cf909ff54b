# the thread count given on the command line is kept, since corners.tcl sets the flow's own
set thread_limit [thread_count]
source flow/corners.tcl
set_thread_count $thread_limit
read_db $build/6_final.odb
read_spef $build/6_final.spef
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# the constraints set port loads, which count only once the parasitics are read again
read_spef $build/6_final.spef

write_sdc -no_timestamp $::env(SDC)

# slack by clock group
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# port paths of each interface, then their worst slack in one table
set interfaces {req req_* rdreq rdreq_* rdat rdat_* stg stg_* fill fill_* clksw clksw_* scan scan_*}
set summary {}
foreach {interface pattern} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_delay {max min} {
      puts "interface $interface ${direction}s $path_delay"
      report_checks -path_delay $path_delay $side $ports -format full_clock_expanded -digits 1
      # a port with a path from another clock group has one path in each group
      set paths [find_timing_paths -path_delay $path_delay $side $ports]
      set slack [expr {[llength $paths] ?
        [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]] : "none"}]
      lappend summary [format "%-6s %-7s %-4s %s" $interface ${direction}s $path_delay $slack]
    }
  }
}
puts "interface slack"
puts [join $summary "\n"]
puts "end of interface slack"

# insertion delay of the core clock, from its port through the switch: late arrivals with the OCV derates, as the
# neighbours' budgets take it
set port [dict get {fast mclk alternate lclk shift tclk} $mode]
set core_clock [get_clocks core_$port]
set period [get_property $core_clock period]

# registers and the memories' clock pins, each once
set arrivals {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
# a falling-edge register is clocked half a period after the rising edge
foreach pin [all_registers -fall_clock $core_clock -edge_triggered -clock_pins] {
  dict set arrivals [get_full_name $pin] [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin_name $macro_clock_pins {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {[llength $pin] == 1} {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
      }
    }
  }
}
set arrivals [lsort -real [dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set switch_output [get_property [get_property $core_clock sources] arrival_max_rise]

set table [open $::env(CLOCK_TABLE) w]
puts $table [format "clock %s %s %s %s sinks %d switch %.1f min %.1f mean %.1f max %.1f" $mode \
  [string tolower [dict get $corner_libraries $corner]] \
  [get_full_name $core_clock] $port [llength $arrivals] $switch_output [lindex $arrivals 0] $mean \
  [lindex $arrivals end]]
close $table
