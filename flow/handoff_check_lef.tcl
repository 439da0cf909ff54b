set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(LEF)
read_verilog tests/cases/handoff_top.v
link_design handoff_top

# a parent of its own with the kit's tracks, and the block on the grid of the M5 and M7 pin tracks (0.192 um)
initialize_floorplan -die_area {0 0 345.6 216.0} -core_area {4.32 4.32 341.28 211.68} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]
set instance [$block findInst u_pfe]
set origin_x [expr {round(30.72 * $units)}]
set origin_y [expr {round(38.88 * $units)}]
$instance setOrigin $origin_x $origin_y
$instance setPlacementStatus FIRM
set master [$instance getMaster]
set failures {}
if {[$master getType] ne "BLOCK"} {
  lappend failures "the master is of type [$master getType], not BLOCK"
}

# every signal pin on the edge of the block and on a track of the parent, every supply shape on M9
set signal_pins 0
set supply_shapes 0
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  set supply [expr {[$terminal getSigType] in {POWER GROUND}}]
  foreach pin [$terminal getMPins] {
    foreach shape [$pin getGeometry] {
      set layer [$shape getTechLayer]
      set layer_name [$layer getName]
      if {$supply} {
        if {$layer_name ne "M9"} {
          lappend failures "$name has a shape on $layer_name"
        }
        incr supply_shapes
        continue
      }
      set centre [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridX]
      if {[lsearch -sorted -integer $tracks $centre] < 0} {
        lappend failures "$name at x [expr {$centre / double($units)}] is off the parent's $layer_name tracks"
      }
      if {[$shape yMin] != 0} {
        lappend failures "$name lies [expr {[$shape yMin] / double($units)}] um inside the south edge"
      }
      incr signal_pins
    }
  }
}

set obstructed {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    dict incr obstructed [$layer getName]
  }
}

puts "lef check: block [$master getName] [expr {[$master getWidth] / double($units)}] x\
  [expr {[$master getHeight] / double($units)}] um placed at ([expr {$origin_x / double($units)}],\
  [expr {$origin_y / double($units)}]) in a parent of [[$block getDieArea] dx] x [[$block getDieArea] dy] units"
puts "lef check: $signal_pins signal pin shapes, $supply_shapes supply shapes"
puts "lef check: routing obstructions [lsort -dictionary [dict keys $obstructed]]"
foreach failure [lrange $failures 0 9] {
  puts "FAIL lef check: $failure"
}
if {[llength $failures]} {
  puts "FAIL lef check: [llength $failures] faults"
  exit 1
}
puts "PASS lef check"
