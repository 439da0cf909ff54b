# the thread count given on the command line is kept, since corners.tcl sets the flow's own
set thread_limit [thread_count]
source flow/corners.tcl
set_thread_count $thread_limit
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
read_sdc $::env(SDC)
# the constraints set port loads, which count only once the parasitics are read again
read_spef $::env(SPEF)

report_worst_slack -max
report_worst_slack -min
