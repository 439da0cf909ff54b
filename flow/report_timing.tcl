source flow/setup.tcl
read_db $build/3_place.odb
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_design_area
