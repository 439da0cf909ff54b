source flow/corners.tcl
read_db $build/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $build/reports

source flow/pin_keepouts.tcl

# global route
set_routing_layers -signal $route_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/reports/congestion.rpt
# nets of paths that miss would keep their short routes through full edges, so the route goes by congestion alone
global_route -congestion_report_file $build/reports/congestion.rpt -guide_file $build/reports/route.guide \
  -critical_nets_percentage 0 -verbose
# the edges over the adjusted capacity are counted and listed; the stage goes on to detailed routing, which judges them
set overflow 0
if {[file exists $build/reports/congestion.rpt]} {
  set report [open $build/reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: global route over the adjusted capacity on $overflow gcell edges"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# the kit's technology file states no antenna rules, so this only confirms that nothing is found
check_antennas

# detailed route
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_route.odb

set report [open $build/reports/route_drc.rpt]
puts "route: [regexp -all -line {^violation type} [read $report]] violations after detailed route"
close $report
