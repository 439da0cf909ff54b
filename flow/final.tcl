source flow/corners.tcl
read_db $build/5_2_eco.odb
source $platform/setRC.tcl
# the platform gives the supply layers no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# extraction drops the router's patches, so the database and DEF are written first
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
