# the memories' pins sit a track apart at their edge, and vias dropped into them from M5 short their neighbours:
# keep M5 off the pin columns while routing, so that each pin is left on M4
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set keepout [expr {round($pin_access_keepout * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box ""
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$pin getBBox]
    if {$box eq ""} {
      set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$pin_box xMin])}] [expr {min($y1, [$pin_box yMin])}] \
        [expr {max($x2, [$pin_box xMax])}] [expr {max($y2, [$pin_box yMax])}]]
    }
  }
  lassign $box x1 y1 x2 y2
  lappend pin_keepouts [odb::dbObstruction_create $block $m5 [expr {$x1 - $keepout}] $y1 [expr {$x2 + $keepout}] $y2]
}
