source flow/corners.tcl
read_db $build/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $build/reports

source flow/pin_keepouts.tcl
remove_fillers

# repair on extracted parasitics at both corners: each round routes and extracts again, and a round that loses is
# taken back
lassign [split $route_layers -] bottom_layer top_layer
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt -verbose 1]
source tools/routed_clock_repair.tcl
source flow/register_clock_eco.tcl
source flow/macro_clock_eco.tcl
source tools/routed_repair.tcl

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}
write_db $build/5_1_eco.odb

extract_parasitics {*}$extract_args -for_timing
report_worst_slack -max
report_worst_slack -min
