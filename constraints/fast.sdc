set mode fast
source constraints/names.sdc
source constraints/grade.sdc

# functional capture holds the test mux and scan enables low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the switch has settled on MCLK: the LCLK side of its clock join is held low
set_case_analysis 0 [get_pins $switch_lclk_side]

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
