# the tester drives and samples scan ports on the shift clock; half of the core period is given in every mode
set budget [dict get [list fast $mclk_half_period alternate 500 shift 5000] $mode]
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is held by case analysis in the functional modes and moves only in shift
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
