set mode shift
source constraints/names.sdc
source constraints/grade.sdc

# shift passes tclk through the final mux
set_case_analysis 1 [get_ports test_mode]

# The mux's select pins are held in place of scan_en, which stays free: with scan_en held
# at 1 the timer passes no edge through the clock gates, whose test enable it drives, and
# the scan inputs behind them would go untimed. Functional paths are then timed on tclk too.
set_case_analysis 1 [get_pins $tclk_select_pin]
set_case_analysis 0 [get_pins $switched_select_pin]
# the control ports' hold is off in scan shift: its gate's pin from the same select is held as those are
set_case_analysis 0 [get_pins $port_hold_shift_pin]

source constraints/clock_mclk.sdc
source constraints/clock_lclk.sdc
source constraints/clock_tclk.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source constraints/crossings.sdc
source constraints/derates.sdc

source constraints/ports_drive.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
source constraints/ports_rdreq.sdc
source constraints/ports_rdat.sdc
source constraints/ports_scan.sdc
source constraints/ports_clksw.sdc
source constraints/ports_stg.sdc
source constraints/ports_fill.sdc
source constraints/ports_req.sdc
