set mode alternate
source constraints/names.sdc
source constraints/grade.sdc

# functional capture holds the test mux and scan enables low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the switch has settled on LCLK: the MCLK side of its clock join is held low
set_case_analysis 0 [get_pins $switch_mclk_side]

source constraints/clock_mclk.sdc
source constraints/clock_lclk.sdc
source constraints/clock_tclk.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source constraints/crossings.sdc
# the control ports' hold is an LCLK flop whose next state is the LCLK reset or its own value, so it rises only at an
# LCLK edge in reset, where no value at those ports is a transfer, and it falls with the core reset, on the core
# clock. Its rise need not wait for the core clock's arrival at the port registers
set_false_path -hold -from [get_clocks lclk] \
  -to [get_ports {req_ready rdreq_valid stg_valid fill_valid rdat_credit* rdat_flush clksw_busy clksw_sel}]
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
