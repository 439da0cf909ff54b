source flow/corners.tcl
read_db $build/5_1_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
# the scan enable is free in the flow's view, so its hold is timed here as shift mode times it, from the core clock's
# mean arrival
if {$scan_enable_hold} {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival core_mclk] -min 0 [get_ports scan_en]
}

source flow/pin_keepouts.tcl

# with both corners loaded the repair keeps its setup margin first and stops short of the hold margin at FF (+3.1 ps
# on route-16, where a session of the fast corner alone reads the same), so hold is repaired again with the fast
# corner alone; setup at SS is then judged by the routed reports
lassign [split $route_layers -] bottom_layer top_layer
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt -verbose 1]
source tools/routed_hold_repair.tcl

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_2_eco.odb

extract_parasitics {*}$extract_args -for_timing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set report [open $build/reports/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $report]] violations after the repair's last route"
close $report
