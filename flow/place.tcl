source flow/setup.tcl
read_db $build/2_2_floorplan_scan.odb
read_sdc constraints/fast.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# the flow leaves the test pins free, so that the scan enable gets its buffer tree and shift paths their repair
unset_case_analysis [get_ports {scan_en test_mode}]
if {$input_buffers_at_pins} {
  source tools/port_buffers.tcl
}

# room for routes is judged on the router's own layers and reserves
set_routing_layers -signal $route_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density -routability_target_rc_metric $place_route_aim \
  -pad_left $place_pad -pad_right $place_pad
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
# setup repair on placement estimates with ideal clocks, so that the placed stage closes like the later ones
repair_timing -setup
detailed_placement
improve_placement

# the repair draws some input buffers toward their logic, and a timing model of the block lumps the wire left on the
# pin: those buffers go back to their pins
if {$input_buffers_at_pins} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set moved 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) < 5 * $dbu} continue
    $buffer setLocation $x $y
    incr moved
  }
  puts "place: $moved input buffers moved back to their pins"
  detailed_placement
}
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
