# the parent's clock runs at the period of the mode that the check reads: MCLK, LCLK or TCLK
set parent_period [dict get {fast 714 alternate 1000 shift 10000} $mode]
create_clock -name clk -period $parent_period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 21.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the model carries the block's own derates, so the parent derates its own cells alone; the flat block takes the
# block's derates and case analysis itself
if {$flat} {
  # the mode's case analysis on the clock switch, as the block's constraints of that mode set it
  switch $mode {
    fast {
      set_case_analysis 0 [get_pins {u_pfe/u_clock_switch.u_clock_join/B}]
    }
    alternate {
      set_case_analysis 0 [get_pins {u_pfe/u_clock_switch.u_clock_join/A}]
    }
    shift {
      set_case_analysis 1 [get_pins {u_pfe/u_clock_switch.u_core_clock_mux/A2}]
      set_case_analysis 0 [get_pins {u_pfe/u_clock_switch.u_core_clock_mux/B2}]
      set_case_analysis 0 [get_pins {u_pfe/u_clock_switch.u_port_hold/B}]
    }
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
} else {
  set_timing_derate -early 0.95 -cell_delay [get_cells {u_launch u_drive u_capture}]
  set_timing_derate -late 1.05 -cell_delay [get_cells {u_launch u_drive u_capture}]
}
