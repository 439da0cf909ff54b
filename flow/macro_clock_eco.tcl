# the memory buffers were aligned on placement estimates, and the routed wires move them by up to 38 ps: measure
# each memory clock pin at SS on extracted wires, then pad, unpad or move its buffer towards the registers' mean
proc is_tree_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc is_macro_clock {inst} {
  string match macro_clock_* [$inst getName]
}
proc tree_buffers {net} {
  set buffers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![is_tree_buffer $inst] || [is_macro_clock $inst]} continue
    lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
  }
  return $buffers
}
proc tree_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}
proc arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# the pads in front of a memory buffer, nearest the tree first
proc pads_before {buffer} {
  set pads {}
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_macro_clock [$driver getInst]]} {
    set pads [linsert $pads 0 [$driver getInst]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $pads
}

# memory buffers with their clock pins
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $macro_clock_pins {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    if {![is_macro_clock $buffer]} {
      error "eco: [$inst getName]/$pin_name is not driven by a memory clock buffer"
    }
    lappend macro_buffers [list $buffer $pin]
  }
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pad_master [[ord::get_db] findMaster $macro_clock_pad]
set pad_count 0
while {[$block findInst macro_clock_pad_[expr {$pad_count + 1}]_buffer] ne "NULL"} {
  incr pad_count
}

for {set round 1} {$round <= $macro_clock_trim_rounds} {incr round} {
  extract_parasitics {*}$extract_args -for_timing
  set total 0.0
  set register_pins [all_registers -edge_triggered -clock_pins]
  foreach register_pin $register_pins {
    set total [expr {$total + [get_property $register_pin arrival_max_rise]}]
  }
  set target [expr {$total / [llength $register_pins]}]

  # a pad's delay at SS, as routed
  set pad_delays {}
  foreach entry $macro_buffers {
    foreach pad [pads_before [lindex $entry 0]] {
      lappend pad_delays [expr {[arrival $pad Y] - [arrival $pad A]}]
    }
  }
  if {[llength $pad_delays] == 0} {
    error "eco: no memory clock pad to measure"
  }
  set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]

  set errors [lmap entry $macro_buffers {
    lassign $entry buffer pin
    expr {[arrival [$pin getInst] [[$pin getMTerm] getName]] - $target}
  }]
  puts [format "eco: round %d, registers at %.1f ps on average at SS, memories %+.1f to %+.1f ps from it, pad %.1f ps" \
    $round $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $pad_delay]

  # memory buffers already fed by each tree buffer
  set share [dict create]
  foreach entry $macro_buffers {
    lassign $entry buffer pin
    set first [lindex [pads_before $buffer] 0]
    if {$first eq ""} {
      set first $buffer
    }
    dict incr share [[[[$first findITerm A] getNet] getFirstOutput] getInst]
  }

  global_route -start_incremental
  set padded 0
  set unpadded 0
  set moved 0
  foreach entry $macro_buffers error $errors {
    lassign $entry buffer pin
    if {abs($error) <= $macro_clock_tolerance} continue
    set pads [pads_before $buffer]
    set input [$buffer findITerm A]

    # early by over half a pad: one more pad in front of the buffer
    if {$error < -$pad_delay / 2 && [llength $pads] < $macro_clock_pads} {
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
      continue
    }

    # late by over half a pad: the pad next to the buffer goes
    if {$error > $pad_delay / 2 && [llength $pads] > 0} {
      set pad [lindex $pads end]
      set source_net [[$pad findITerm A] getNet]
      set net [$input getNet]
      $input disconnect
      [$pad findITerm A] disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      $input connect $source_net
      incr unpadded
      continue
    }

    # within half a pad it stays: a move rests on what a wire not yet routed will add, and on trial-2 a round of five
    # moves, five pads added and one taken away spread the memories from -24.1..+62.5 ps to -65.9..+49.0 ps
    if {abs($error) <= $pad_delay / 2} continue

    # otherwise, with no pad left to take away or add, the chain moves to the strong tree buffer of the same gate
    # whose arrival, with what the chain adds, comes closest to the aim
    set first [expr {[llength $pads] > 0 ? [lindex $pads 0] : $buffer}]
    set source [[[$first findITerm A] getNet] getFirstOutput]
    set added [expr {$error + $target - [arrival [$source getInst] Y]}]
    set best ""
    set best_error [expr {abs($error) - $macro_clock_tolerance}]
    # the memories hang on their own feed and trunk buffers alone, not on the registers' tree, whose nets a
    # memory's wire would lengthen (clock tree stage)
    foreach candidate [tree_buffers [tree_root [$source getNet]]] {
      if {[[$candidate getMaster] getName] ni $macro_clock_drivers} continue
      if {![string match memory_clock_* [$candidate getName]]} continue
      if {[distance $candidate $buffer] > $macro_clock_reach * $dbu} continue
      if {[dict exists $share $candidate] && [dict get $share $candidate] >= $macro_clock_share} continue
      set candidate_error [expr {abs([arrival $candidate Y] + $added - $target)}]
      if {$candidate_error < $best_error} {
        set best $candidate
        set best_error $candidate_error
      }
    }
    if {$best eq ""} {
      puts [format "eco: no free tree buffer within reach brings %s/%s nearer than %+.1f ps" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] $error]
      continue
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect [[$best findITerm Y] getNet]
    dict incr share [$source getInst] -1
    dict incr share $best
    incr moved
  }
  puts "eco: round $round, $padded pads added, $unpadded removed, $moved memory buffers moved"
  if {$padded + $unpadded + $moved == 0} {
    global_route -end_incremental
    break
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
}

extract_parasitics {*}$extract_args -for_timing
foreach entry $macro_buffers {
  lassign $entry buffer pin
  puts [format "memory clock %s/%s arrives at %.1f ps at SS behind %d pads" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [arrival [$pin getInst] [[$pin getMTerm] getName]] [llength [pads_before $buffer]]]
}
