# every signal pin on the south edge, west to east in the order of the pin list
set pin_names {}
set list_file [open $pin_list]
foreach line [split [read $list_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend pin_names $line
}
close $list_file

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing [lmap name $ports { if {$name in $pin_names || [[[$block findBTerm $name] getNet] getSigType] in {POWER GROUND}} continue; set name }]
if {[llength $missing] || [llength $ports] < [llength $pin_names]} {
  error "pins: the pin list and the netlist differ: [llength $pin_names] listed, [llength $ports] ports, missing [lrange $missing 0 9]"
}

set first_x [expr {$pin_edge_margin}]
set step [expr {($die_width - 2 * $pin_edge_margin) / ([llength $pin_names] - 1)}]
set index 0
foreach name $pin_names {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  place_pin -pin_name $name -layer $layer -location [list [expr {$first_x + $index * $step}] 0] -force_to_die_boundary
  incr index
}
