lassign $argv rtl_list sdc_file netlist area_report
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# the first library sets the units
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# flops are LVT, or SLVT on the hardest paths; DFFHQx4 has no scan twin; scan flops and clock gates come later or by name
set_dont_use {DFFHQx4_* DFF*_ASAP7_75t_R SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [split [string trim [read [open $rtl_list]]] "\n"]
read_rtl -top kerava_pfe {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize
report_results
write_netlist -flat $netlist
report_design_area > $area_report
report_cell_usage >> $area_report
