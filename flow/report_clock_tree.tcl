# the thread count given on the command line is kept, since corners.tcl sets the flow's own and the four reports
# run side by side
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
# each sink's late arrival with the OCV derates that the timing uses: insertion is the latest, skew the latest less
# the earliest
set core_clock [dict get {fast core_mclk alternate core_lclk} $mode]

# register clock pins, and every clock pin of each memory
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference ni $macro_masters} {
    lappend sinks [list $pin register $reference]
  }
}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin_name $macro_clock_pins {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {[llength $pin] == 1} {
        lappend sinks [list $pin macro $master]
      }
    }
  }
}

# registers on a falling clock edge
set clocks [list $core_clock mclk lclk]
set falling {}
foreach clock $clocks {
  foreach pin [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}

# arrival of the edge that clocks each sink, from its clock port through the switch
# the pin is taken on the transition that clocks its cell (falling for the DFFL flops), and a register on the
# falling clock edge has that edge's time, half the period in these constraints, taken off
set rows {}
set unclocked {}
foreach sink $sinks {
  lassign $sink pin kind reference
  set name [get_full_name $pin]
  set reaching [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$core_clock in $reaching} {
    set clock $core_clock
  } else {
    set clock [lindex [lsort $reaching] 0]
  }
  if {$clock ni $clocks} {
    lappend unclocked [list $name $kind [expr {$clock eq "" ? "-" : $clock}]]
    continue
  }
  set pin_edge [expr {[string match {*DFFL*} $reference] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$pin_edge]
  if {[dict exists $falling $name]} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  if {$arrival < -1e30 || $arrival > 1e30} {
    lappend unclocked [list $name $kind $clock]
    continue
  }
  lappend rows [list $name $kind $clock $arrival]
}

# table
set table [open $::env(REPORT) w]
puts $table "mode $mode"
puts $table "corner $corner"
puts $table "pin kind clock arrival_ps"
foreach clock $clocks {
  foreach row $rows {
    lassign $row name kind row_clock arrival
    if {$row_clock eq $clock} {
      puts $table [format "%s %s %s %.1f" $name $kind $clock $arrival]
    }
  }
}
foreach entry $unclocked {
  puts $table "unclocked [join $entry]"
}

# summary
proc arrivals {rows clock {kind *}} {
  lsort -real [lmap row $rows {
    lassign $row name row_kind row_clock arrival
    if {$row_clock ne $clock || ![string match $kind $row_kind]} continue
    set arrival
  }]
}

set switch_output [get_property [get_clocks $core_clock] sources]
puts $table [format "summary switch output %.1f ps" [get_property $switch_output arrival_max_rise]]
set insertion 0.0
foreach clock $clocks {
  set clock_arrivals [arrivals $rows $clock]
  if {[llength $clock_arrivals] == 0} {
    puts $table "summary clock $clock no sinks"
    continue
  }
  set earliest [lindex $clock_arrivals 0]
  set latest [lindex $clock_arrivals end]
  set insertion [expr {max($insertion, $latest)}]
  puts $table [format "summary clock %s %d sinks, arrival %.1f to %.1f ps, skew %.1f ps" $clock \
    [llength $clock_arrivals] $earliest $latest [expr {$latest - $earliest}]]
  foreach kind {register macro} {
    set kind_arrivals [arrivals $rows $clock $kind]
    if {[llength $kind_arrivals] > 0} {
      puts $table [format "summary clock %s %s %d sinks, arrival %.1f to %.1f ps" $clock $kind \
        [llength $kind_arrivals] [lindex $kind_arrivals 0] [lindex $kind_arrivals end]]
    }
  }
}
puts $table [format "summary insertion %.1f ps, late arrivals with OCV derates" $insertion]
puts $table [format "summary unclocked %d" [llength $unclocked]]
puts $table "end [expr {[llength $rows] + [llength $unclocked]}] sinks"
close $table
