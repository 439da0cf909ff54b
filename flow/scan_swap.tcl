# synchronizer, reset synchronizer and clock switch flops stay plain
set unscanned {}
set list_file [open $::env(UNSCANNED)]
foreach line [split [read $list_file] "\n"] {
  if {$line ne ""} { lappend unscanned "$line." }
}
close $list_file

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour]} continue
  set path [string map {\\ {}} $name]
  set plain_module [lmap prefix $unscanned { expr {[string first $prefix $path] == 0} }]
  if {1 in $plain_module || ![dict exists $scan_swap $plain]} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$flavour]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable

  # each flop shifts into itself until the chains are stitched after placement
  [$scan findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan: $swapped flops swapped, $kept kept plain"
