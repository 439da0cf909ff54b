source flow/setup.tcl
read_db $build/3_place.odb
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement
report_failing_paths -format tsv -max_count 30 -file $::env(REPORT)
