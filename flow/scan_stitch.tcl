# chains by location: the scan flops are cut into equal columns, each chain runs up the west half of its column and down the east half
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set falling [string match SDFL* [[$inst getMaster] getName]]
  lappend flops [list $inst $x $y $falling]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "scan: only $count scan flops for $scan_chains chains" }

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $column 0 $half-1]] \
    [lsort -integer -decreasing -index 2 [lrange $column $half end]]]

  # falling-edge flops come first, so that no bit is captured twice in one shift cycle
  set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the scan output leaves its tie cell for the last flop of the chain; the buffers that synthesis put behind the
  # tie go with it, since a net left without loads would keep the port's name in the DEF
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set input NULL
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      set driver_input [$driver findITerm A]
      if {$driver_input ne "NULL"} { set input [$driver_input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $input
  }
}
puts "scan: $count flops stitched into $scan_chains chains"
