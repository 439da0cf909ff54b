# the memory PLL's controller samples the status flops at leisure; half a period is kept for it
set budget [dict get [list fast $mclk_half_period alternate 500 shift 5000] $mode]
set_output_delay {*}$outside -max $budget [get_ports {clksw_busy clksw_sel}]
set_output_delay {*}$outside -min 0 [get_ports {clksw_busy clksw_sel}]
