source flow/corners.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# the constraints set port loads, which count only once the parasitics are read again
read_spef $build/6_final.spef

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
