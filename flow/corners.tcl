source flow/settings.tcl
set_thread_count $threads
set build $::env(BUILD)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# timing views of each corner; a report session loads one corner, as sign-off does
if {[info exists ::env(CORNER)]} {
  set corners [dict create $::env(CORNER) [dict get $corner_libraries $::env(CORNER)]]
} else {
  set corners $corner_libraries
}
define_corners {*}[dict keys $corners]
dict for {name library_corner} $corners {
  foreach flavour $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      # the fast RVT gates come in two releases, and the later one lacks the XOR arcs: take the first
      read_liberty -corner $name [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${library_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $name $lib_dir/$macro.lib
  }
}
