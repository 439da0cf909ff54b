source flow/corners.tcl
set eco_build $::env(ECO_BUILD)
read_db $build/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $eco_build/reports

# the lane_enable registers and the multiplexer in front of each
# Synthesis gave each register an AO221 at D: entry bit and load select on A1 and A2, the register's own value and
# the hold select on B1 and B2, reset on C. The change gates both selects with the OR of the entry's lane bits.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_intake\.lane_enable\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set registers $lane $inst
  }
}
set lanes [dict size $registers]
if {$lanes != 4} {
  error "eco: found $lanes lane_enable registers, expected 4"
}

set muxes {}
set data_nets {}
set load_select ""
set hold_select ""
foreach lane [lsort -integer [dict keys $registers]] {
  set register [dict get $registers $lane]
  set mux [driver_of [pin_net $register D]]
  if {![string match AO221x* [[$mux getMaster] getName]]} {
    error "eco: lane_enable\[$lane\] is fed by [[$mux getMaster] getName], not an AO221"
  }
  foreach {pin name} {A2 load B2 hold} {
    set net [pin_net $mux $pin]
    set select [set ${name}_select]
    if {$select ne "" && $select ne $net} {
      error "eco: lane_enable\[$lane\] has its own $name select [$net getName]"
    }
    set ${name}_select $net
  }
  lappend muxes $mux
  lappend data_nets [pin_net $mux A1]
}

# the load select must be the inverse of the hold select, as the multiplexer needs
set select_inverter [driver_of $load_select]
if {![string match INVx* [[$select_inverter getMaster] getName]] || [pin_net $select_inverter A] ne $hold_select} {
  error "eco: the load select [$load_select getName] is not the inverse of the hold select [$hold_select getName]"
}
puts "eco: lane_enable multiplexers [join [lmap mux $muxes {$mux getName}] {, }]"
puts "eco: load select [$load_select getName], hold select [$hold_select getName]"
puts "eco: entry bits [join [lmap net $data_nets {$net getName}] {, }]"

# new cells near the multiplexers
set x 0
set y 0
foreach mux $muxes {
  lassign [$mux getLocation] mux_x mux_y
  incr x $mux_x
  incr y $mux_y
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set location [list [expr {$x / double($lanes) / $dbu}] [expr {$y / double($lanes) / $dbu}]]

remove_fillers
set start_insts [$block getInsts]
global_route -start_incremental

# any = OR of the entry's lane bits; take = load select and any; the hold select becomes its inverse
set cells {
  lane_guard_or OR4x1_ASAP7_75t_R lane_guard_any
  lane_guard_nand NAND2x1_ASAP7_75t_R lane_guard_hold
  lane_guard_inv INVx1_ASAP7_75t_R lane_guard_load
}
foreach {name master net} $cells {
  make_net $net
  place_inst -name $name -cell $master -location $location
}
foreach net $data_nets pin {A B C D} {
  connect_pin [$net getName] lane_guard_or/$pin
}
connect_pin lane_guard_any lane_guard_or/Y
connect_pin lane_guard_any lane_guard_nand/A
connect_pin [$load_select getName] lane_guard_nand/B
connect_pin lane_guard_hold lane_guard_nand/Y
connect_pin lane_guard_hold lane_guard_inv/A
connect_pin lane_guard_load lane_guard_inv/Y
foreach mux $muxes {
  disconnect_pin [$load_select getName] [$mux getName]/A2
  disconnect_pin [$hold_select getName] [$mux getName]/B2
  connect_pin lane_guard_load [$mux getName]/A2
  connect_pin lane_guard_hold [$mux getName]/B2
}

# only the new cells may move: every start cell is locked while they are legalized
set statuses {}
foreach inst $start_insts {
  if {[$inst isFixed]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_insts {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
foreach {name master net} $cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] cell_x cell_y
  puts [format "eco: %s %s at (%.3f, %.3f)" $name $master [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
}

# the nets whose pins changed lose their wires and are routed again
set changed [list $load_select $hold_select {*}$data_nets]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [expr {[llength $changed] + [llength $cells] / 3}] nets routed again: [join [lmap net $changed {$net getName}] {, }], and the new ones"

source flow/pin_keepouts.tcl
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $eco_build/reports/route_drc.rpt -verbose 1
foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

filler_placement $fill_cells
global_connect
check_placement -verbose

set report [open $eco_build/reports/route_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $report]] violations after detailed route"
close $report

write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
report_worst_slack -max
report_worst_slack -min
