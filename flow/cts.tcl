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

# clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
# placement repair may have resized the switch's join and mux, which sit on every clock path
dict for {name master} $switch_cells {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
detailed_placement
puts "cts: $gate_count clock gates on $clock_gate_master"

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

proc is_tree_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc tree_buffers {net} {
  set buffers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![is_tree_buffer $inst]} continue
    lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
  }
  return $buffers
}
proc tree_leaves {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[is_tree_buffer $inst]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves $pin
    }
  }
  return $leaves
}

# the source trees balance the switch's gates, synchronizers and reset synchronizers against the core tree behind
# the switch, which would delay them by its whole depth and leave their half-cycle paths a few picoseconds: they hang
# on their ports again, and the source trees go
foreach port $source_clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set buffers [tree_buffers $port_net]
  set leaves [tree_leaves $port_net]
  set nets [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
  foreach pin $leaves {
    $pin disconnect
    $pin connect $port_net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "cts: $port drives its [llength $leaves] clock pins directly, [llength $buffers] buffers removed"
}

# sign-off wants a buffer between a clock port and its registers, so the switch's synchronizers and the reset
# synchronizer share one per port; the switch's gates stay on the port
set port_buffer_master [[ord::get_db] findMaster $port_clock_buffer]
foreach port $source_clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set registers [lmap pin [$port_net getITerms] {
    if {![string match *DFF* [[[$pin getInst] getMaster] getName]] && ![string match SDF* [[[$pin getInst] getMaster] getName]]} continue
    set pin
  }]
  if {[llength $registers] == 0} continue
  set buffer [odb::dbInst_create $block $port_buffer_master ${port}_register_buffer]
  set net [odb::dbNet_create $block ${port}_registers]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  puts "cts: $port reaches its [llength $registers] registers through ${port}_register_buffer"
}
global_connect
detailed_placement

# each memory clock pin gets a strong buffer of its own beside it, since its 25 fF would slow a common leaf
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
  set candidates [lmap candidate [tree_buffers $root] {
    if {[[$candidate getMaster] getName] ni $macro_clock_drivers} continue
    set candidate
  }]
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
  lappend macro_buffers [list $buffer $pin $candidates $root]
}

# the memories' clock pins are not joined yet, so the mean is over the registers alone
estimate_parasitics -placement
set register_pins [lmap register_pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $register_pin] ref_name] in $macro_masters} continue
  set register_pin
}]
set total 0.0
foreach register_pin $register_pins {
  set total [expr {$total + [get_property $register_pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]
if {!($mean > 0 && $mean < 1e4)} {
  error "cts: the registers' mean clock arrival is $mean ps"
}
set target [expr {$mean - $macro_clock_lead}]
set source_aim [expr {$target - $macro_clock_source_lead}]
puts [format "cts: register clock pins arrive at %.1f ps on average, memories aim at %.1f ps, their tree buffers at %.1f ps" \
  $mean $target $source_aim]

# the tree's levels near a lane's memories are few and each feeds at most three memory buffers, so that most of a
# lane's ten memory clock pins found only its last level but one, 25 to 35 ps late: each tree with memories gets a
# trunk buffer of its own beside the memory buffer nearest their middle, fed by the strong tree buffer nearest that
# middle among those that arrive near the trunk's aim
set trunk_master [[ord::get_db] findMaster $macro_clock_trunk_buffer]
set trunk_count 0
set trunks {}
foreach root [lsort -unique [lmap entry $macro_buffers { lindex $entry 3 }]] {
  set group [lmap entry $macro_buffers { if {[lindex $entry 3] ne $root} continue; set entry }]
  set x 0
  set y 0
  foreach entry $group {
    lassign [[lindex $entry 0] getLocation] entry_x entry_y
    incr x $entry_x
    incr y $entry_y
  }
  set middle_x [expr {$x / [llength $group]}]
  set middle_y [expr {$y / [llength $group]}]
  set site ""
  foreach entry $group {
    lassign [[lindex $entry 0] getLocation] entry_x entry_y
    set away [expr {abs($entry_x - $middle_x) + abs($entry_y - $middle_y)}]
    if {$site eq "" || $away < $site_away} {
      set site [list $entry_x $entry_y]
      set site_away $away
    }
  }
  set trunk_aim [expr {$source_aim - $macro_clock_trunk_lead}]
  set drivers [lmap candidate [lindex $group 0 2] {
    set off [expr {abs([arrival $candidate Y] - $trunk_aim)}]
    lassign [$candidate getLocation] candidate_x candidate_y
    list $candidate $off [expr {abs($candidate_x - $middle_x) + abs($candidate_y - $middle_y)}]
  }]
  set near [lmap driver $drivers { if {[lindex $driver 1] > $macro_clock_trunk_window} continue; set driver }]
  if {[llength $near] > 0} {
    set driver [lindex [lsort -integer -index 2 $near] 0 0]
  } else {
    set driver [lindex [lsort -real -index 1 $drivers] 0 0]
  }
  set name memory_clock_trunk_[incr trunk_count]
  set trunk [odb::dbInst_create $block $trunk_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  # the trunk's wire, 50 to 120 um up to the memories, hung on the net of the tree buffer that fed it, which registers
  # and clock gates wait on (trial-11: 165 to 323 um of wire on the nets of the lane gates' first tree buffers, the
  # latest register 385 ps at SS), and memory buffers hung on other tree buffers lengthened their nets too: the trunk
  # gets a feed buffer of its own beside that tree buffer, on the same input net, which arrives as early, and the
  # tree's memories hang on the feed and the trunk alone; behind a clock gate that tree buffer is the gate's first
  set gate [$root getFirstOutput]
  if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
    foreach pin [$root getITerms] {
      if {![$pin isOutputSignal] && [is_tree_buffer [$pin getInst]]} {
        set driver [$pin getInst]
      }
    }
  }
  set feed_name memory_clock_feed_$trunk_count
  set feed [odb::dbInst_create $block $trunk_master ${feed_name}_buffer]
  set feed_net [odb::dbNet_create $block $feed_name]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [[$driver findITerm A] getNet]
  [$feed findITerm Y] connect $feed_net
  $feed setLocation {*}[$driver getLocation]
  $feed setPlacementStatus PLACED
  [$trunk findITerm A] connect $feed_net
  set fed_by [format "%s beside %s, which arrives at %.1f ps" $feed_name [$driver getName] [arrival $driver Y]]
  [$trunk findITerm Y] connect $net
  $trunk setLocation {*}$site
  $trunk setPlacementStatus PLACED
  lappend trunks $trunk
  puts [format "cts: %s for %d memory clock pins behind %s, fed by %s" $name [llength $group] [$root getName] $fed_by]
  set macro_buffers [lmap entry $macro_buffers {
    if {[lindex $entry 3] eq $root} {
      lset entry 2 [list $trunk $feed]
    }
    set entry
  }]
}
global_connect
detailed_placement

# first from the nearest buffer of the tree, to measure what the new buffer and its wire add; then from the buffer
# nearby whose arrival, with that added, comes closest to the aim
set share [dict create]
proc shared {share candidate} {
  expr {[dict exists $share [$candidate getName]] ? [dict get $share [$candidate getName]] : 0}
}
proc reach {candidate} {
  global macro_clock_reach macro_clock_trunk_reach
  expr {[string match memory_clock_trunk_* [$candidate getName]] ? $macro_clock_trunk_reach : $macro_clock_reach}
}
proc share_limit {candidate} {
  global macro_clock_share macro_clock_trunk_share
  expr {[string match memory_clock_trunk_* [$candidate getName]] ? $macro_clock_trunk_share : $macro_clock_share}
}
foreach entry $macro_buffers {
  lassign $entry buffer pin candidates
  set free [lmap candidate $candidates {
    if {[shared $share $candidate] >= [share_limit $candidate]} continue
    list $candidate [distance $candidate $buffer]
  }]
  if {[llength $free] == 0} {
    error "cts: every strong tree buffer for [[$pin getInst] getName] feeds its most memory buffers"
  }
  set nearest [lindex [lsort -integer -index 1 $free] 0 0]
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  dict incr share [$nearest getName]
}
estimate_parasitics -placement

# each round moves a memory's buffer to the tree buffer whose arrival, with what the memory's own buffer and wire
# added in the last round, comes closest to an aim that lies early by more than a delay buffer, so that the delay
# buffers below bring each memory to its aim and the routed trim can take one away as well as add one
for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
  set moved 0
  set worst 0.0
  foreach entry $macro_buffers {
    lassign $entry buffer pin candidates
    set source [[[$buffer findITerm A] getNet] getFirstOutput]
    set reached [arrival [$pin getInst] [[$pin getMTerm] getName]]
    set worst [expr {max($worst, abs($reached - $source_aim))}]
    if {abs($reached - $source_aim) <= $macro_clock_source_tolerance} continue
    set added [expr {$reached - [arrival [$source getInst] Y]}]
    set best ""
    foreach candidate $candidates {
      if {[distance $candidate $buffer] > [reach $candidate] * $dbu} continue
      if {$candidate ne [$source getInst] && [shared $share $candidate] >= [share_limit $candidate]} continue
      set error [expr {abs([arrival $candidate Y] + $added - $source_aim)}]
      if {$best eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best ne "" && $best ne [$source getInst]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$best findITerm Y] getNet]
      dict incr share [[$source getInst] getName] -1
      dict incr share [$best getName]
      incr moved
    }
  }
  puts [format "cts: memory clock round %d, worst %.1f ps from the tree buffers' aim, %d buffers moved" $round $worst \
    $moved]
  if {$moved == 0} break
  estimate_parasitics -placement
}

# a memory early by more than twice the tolerance gets delay buffers in front of its own
set pad_master [[ord::get_db] findMaster $macro_clock_pad]
set pad_count 0
for {set round 1} {$round <= $macro_clock_pads} {incr round} {
  set padded 0
  foreach entry $macro_buffers {
    lassign $entry buffer pin candidates
    if {$target - [arrival [$pin getInst] [[$pin getMTerm] getName]] <= 2 * $macro_clock_tolerance} continue
    set input [$buffer findITerm A]
    set source_net [$input getNet]
    set name macro_clock_pad_[incr pad_count]
    set pad [odb::dbInst_create $block $pad_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $source_net
    [$pad findITerm Y] connect $net
    $input connect $net
    $pad setLocation {*}[$buffer getLocation]
    $pad setPlacementStatus PLACED
    incr padded
  }
  puts "cts: memory clock pad round $round, $padded delay buffers added"
  if {$padded == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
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

# the repairs below would resize the switch's join and mux again (the join came out in LVT after one)
set_dont_touch [get_cells [dict keys $switch_cells]]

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
