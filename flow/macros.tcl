proc snap {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# sort macros by lane and by their own generate index, else by name
set windows {}
set fifos {}
set matchers {}
set robs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  set lane -1
  regexp $lane_pattern $path -> lane
  regsub $lane_pattern $path {} rest
  set index [lindex [regexp -all -inline {\[(\d+)\]} $rest] end]
  if {$index eq ""} { set index -1 }
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend windows [list $lane $index $name] }
    fakeregfile_64x64 { lappend fifos [list $lane $index $name] }
    fakeram_256x64 { lappend matchers [list $lane $index $name] }
    fakeram7_64x256 { lappend robs [list $lane $index $name] }
  }
}
set windows [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $windows]]]
set lane_count [llength $fifos]
if {$lane_count == 0 || [llength $windows] != 4 * $lane_count || [llength $fifos] != $lane_count || [llength $matchers] != 2 || [llength $robs] != 2} {
  error "macros: found [llength $windows] windows, [llength $fifos] FIFOs, [llength $matchers] matcher and [llength $robs] reorder macros"
}

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
lassign [macro_size fakeregfile_128x64] window_width window_height
lassign [macro_size fakeregfile_64x64] fifo_width fifo_height
lassign [macro_size fakeram_256x64] match_width match_height
lassign [macro_size fakeram7_64x256] rob_width rob_height

# y positions keep the west-edge M4 pins on their tracks
set upper_y [snap [expr {$core_uy - $window_height}] $macro_grid_y]
set lower_y [snap [expr {$upper_y - $window_height}] $macro_grid_y]
set fifo_y [snap [expr {$lower_y + $window_height - $fifo_height}] $macro_grid_y]

# lane columns: pair A (R0 then MY, pins outwards) over bank 3 and the FIFO, and bank 2 in the upper tier beyond the
# channel that three pin edges share; that channel takes the spare width unless a row strip wide enough for taps is left
set lane_pitch [snap [expr {($core_ux - $core_lx) / $lane_count}] $site_width]
set spare [expr {$lane_pitch - $channel - 3 * $window_width}]
set middle_channel [expr {$spare - $wide_channel < $row_min_width + 2 * $macro_halo ? $spare : $wide_channel}]
set channels {}
foreach lane_entry [lsort -integer -index 0 -unique $windows] {
  set lane [lindex $lane_entry 0]
  set banks [lmap entry $windows { if {[lindex $entry 0] == $lane} { lindex $entry 2 } else continue }]
  set fifo [lindex [lsearch -inline -integer -index 0 $fifos $lane] 2]
  set pair_x [snap_up [expr {$core_lx + $lane * $lane_pitch + $channel}] $site_width]
  set mirror_x [expr {$pair_x + $window_width}]
  set single_x [snap [expr {$mirror_x + $window_width + $middle_channel}] $site_width]
  place_macro -macro_name [lindex $banks 0] -location [list $pair_x $upper_y] -orientation R0
  place_macro -macro_name [lindex $banks 1] -location [list $mirror_x $upper_y] -orientation MY
  place_macro -macro_name [lindex $banks 2] -location [list $single_x $upper_y] -orientation R0
  place_macro -macro_name [lindex $banks 3] -location [list $pair_x $lower_y] -orientation R0
  place_macro -macro_name $fifo -location [list $mirror_x $fifo_y] -orientation MY
  lappend channels [list [expr {$pair_x - $channel}] $pair_x $lower_y]
  lappend channels [list [expr {$mirror_x + $window_width}] $single_x $lower_y]
}

# reorder buffer and matcher pairs at the east end of the south band, set back from both edges
set south_y [snap_up [expr {$core_ly + $south_setback}] $macro_grid_y]
set rob_mirror_x [snap [expr {$core_ux - $east_setback - $rob_width}] $site_width]
set rob_x [expr {$rob_mirror_x - $rob_width}]
set match_mirror_x [snap [expr {$rob_x - $south_channel - $match_width}] $site_width]
set match_x [expr {$match_mirror_x - $match_width}]
set robs [lsort -integer -index 1 [lsort -index 2 $robs]]
set matchers [lsort -integer -index 1 [lsort -index 2 $matchers]]
place_macro -macro_name [lindex $robs 0 2] -location [list $rob_x $south_y] -orientation R0
place_macro -macro_name [lindex $robs 1 2] -location [list $rob_mirror_x $south_y] -orientation MY
place_macro -macro_name [lindex $matchers 0 2] -location [list $match_x $south_y] -orientation R0
place_macro -macro_name [lindex $matchers 1 2] -location [list $match_mirror_x $south_y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# soft blockages keep logic out of the mouths of the lane channels
foreach entry $channels {
  lassign $entry left right bottom
  set x1 [expr {round(($left - $macro_halo) * $dbu)}]
  set x2 [expr {round(($right + $macro_halo) * $dbu)}]
  set y1 [expr {round(($bottom - $macro_halo - $mouth_depth) * $dbu)}]
  set y2 [expr {round(($bottom - $macro_halo) * $dbu)}]
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}
