source flow/corners.tcl
read_db $build/3_place.odb
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
# the platform's clock wire estimate is nearly three times the resistance of the M5 that the tree runs on
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# the builder would give the memories a tree of their own, clocked well ahead of the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $macro_clock_pins {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $macro_clocks] memory clock pins taken off the tree"

source tools/clock_tree.tcl

# the source trees balance the switch's clock gates against the synchronizers, which would delay the core clock by
# the depth of those trees: the gates hang on their ports again, and the buffers left without loads go
dict for {port gate} $switch_clock_gates {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$block findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
    set driver [$output getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# each memory clock pin gets a buffer of its own beside it, since its 25 fF would slow a common leaf
proc tree_buffers {net} {
  set buffers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
  }
  return $buffers
}
proc arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set count 0
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry pin root
  set candidates [tree_buffers $root]
  if {[llength $candidates] == 0} {
    error "cts: no tree below [$root getName] for [[$pin getInst] getName]"
  }
  set name macro_clock_[incr count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  set side [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * round($macro_halo * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $pin $candidates]
}
global_connect
detailed_placement

# first from the nearest buffer of the tree, to measure what the new buffer and its wire add; then from the buffer
# nearby whose arrival, with that added, comes closest to the aim
foreach entry $macro_buffers {
  lassign $entry buffer pin candidates
  set nearest [lindex [lsort -integer -index 1 [lmap candidate $candidates { list $candidate [distance $candidate $buffer] }]] 0 0]
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
}
estimate_parasitics -placement
set register_pins [all_registers -edge_triggered -clock_pins]
set total 0.0
foreach register_pin $register_pins {
  set total [expr {$total + [get_property $register_pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]
set target [expr {$mean - $macro_clock_lead}]
puts [format "cts: register clock pins arrive at %.1f ps on average, memories aim at %.1f ps" $mean $target]

foreach entry $macro_buffers {
  lassign $entry buffer pin candidates
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  set added [expr {[arrival [$pin getInst] [[$pin getMTerm] getName]] - [arrival [$source getInst] Y]}]
  set best ""
  foreach candidate $candidates {
    if {[distance $candidate $buffer] > $macro_clock_reach * $dbu} continue
    set error [expr {abs([arrival $candidate Y] + $added - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best ne ""} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  }
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer pin candidates
  puts [format "cts: %s/%s arrives at %.1f ps" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [arrival [$pin getInst] [[$pin getMTerm] getName]]]
}
puts "cts: memory clock pins rejoined the register tree"

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency

set ::clock_tree_built 1
read_sdc constraints/fast.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_design_area

write_db $build/4_cts.odb
