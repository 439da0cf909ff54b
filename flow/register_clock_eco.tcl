# the routed tree spreads wider than its estimate, most where a long net of a lane's gate tree routed slower than
# estimated, and no routed edit made those lanes earlier: a move of a late leaf onto the net of its parent slowed that
# net's other leaves, and the latest register came 125 ps later in four rounds (trial-5, in a scratch run). So each
# leaf buffer's registers are measured at SS on extracted wires, and a leaf whose registers come early by more than
# the window below the latest gets a delay buffer in front of it, where its latest stays under the latest of all
proc is_leaf_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}
proc is_register_pad {inst} {
  string match register_clock_pad_* [$inst getName]
}
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && ([string match *DFF* $master] || [string match SDF* $master]) &&
    ![string match *DFFL* $master] && ![string match SDFL* $master]}
}
proc arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# each leaf buffer with its registers' earliest and latest arrival
proc leaf_arrivals {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_leaf_buffer $inst]} continue
    set arrivals {}
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
      if {[$pin isOutputSignal] || ![is_register [$pin getInst]]} continue
      set value [arrival [$pin getInst] [[$pin getMTerm] getName]]
      if {$value > -1e30 && $value < 1e30} {
        lappend arrivals $value
      }
    }
    if {[llength $arrivals] == 0} continue
    lappend leaves [list $inst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $leaves
}

# the pads in front of a leaf, nearest the tree first
proc leaf_pads {leaf} {
  set pads {}
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_register_pad [$driver getInst]]} {
    set pads [linsert $pads 0 [$driver getInst]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $pads
}

set register_pad_master [[ord::get_db] findMaster $register_clock_pad]
set register_pad_count 0
set register_pad_delay $register_clock_pad_delay
for {set round 1} {$round <= $register_clock_rounds} {incr round} {
  extract_parasitics {*}$extract_args -for_timing
  set leaves [leaf_arrivals $block]
  set earliest_all [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  set latest_all [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]]
  # the latest register sets the aim, so that insertion delay stays as it is
  set high [expr {$latest_all - $register_clock_guard}]
  set low [expr {$latest_all - $register_clock_window}]

  # a pad's delay at SS, as routed
  set pad_delays {}
  foreach inst [$block getInsts] {
    if {[is_register_pad $inst]} {
      lappend pad_delays [expr {[arrival $inst Y] - [arrival $inst A]}]
    }
  }
  if {[llength $pad_delays] > 0} {
    set register_pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]
  }
  puts [format "eco: register clock round %d, %d leaves, registers %.1f to %.1f ps at SS, aim %.1f to %.1f ps, pad %.1f ps" \
    $round [llength $leaves] $earliest_all $latest_all $low $high $register_pad_delay]

  global_route -start_incremental
  set padded 0
  foreach leaf $leaves {
    lassign $leaf inst earliest latest registers
    set input [$inst findITerm A]
    if {$earliest >= $low || $latest + $register_pad_delay > $high || [llength [leaf_pads $inst]] >= $register_clock_pads} {
      continue
    }
    set source_net [$input getNet]
    set name register_clock_pad_[incr register_pad_count]
    while {[$block findInst ${name}_buffer] ne "NULL"} {
      set name register_clock_pad_[incr register_pad_count]
    }
    set pad [odb::dbInst_create $block $register_pad_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $source_net
    [$pad findITerm Y] connect $net
    $input connect $net
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    incr padded
  }
  puts "eco: register clock round $round, $padded pads added"
  if {$padded == 0} {
    global_route -end_incremental
    break
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
}
