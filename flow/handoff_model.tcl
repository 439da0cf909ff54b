# the thread count given on the command line is kept, since corners.tcl sets the flow's own
set thread_limit [thread_count]
source flow/corners.tcl
set_thread_count $thread_limit
read_db $build/6_final.odb
read_spef $build/6_final.spef
set mode $::env(MODE)
set ::clock_tree_built 1

# the copy of the constraints without set_driving_cell, since a driver on the clock ports would be counted into
# every arc of the model and the parent adds its own
read_sdc $::env(MODEL_CONSTRAINTS)/constraints/$mode.sdc
read_spef $build/6_final.spef

# in alternate mode LCLK clocks both the core and the control ports' hold flop, and the model then took the ports'
# arcs from the hold flop alone, up to 275 ps short of the core's paths. The hold flop's paths to the ports carry no
# transfer and have no hold check (constraints/alternate.sdc), so they stay out of the model
if {$mode eq "alternate"} {
  set_false_path -from [get_cells {u_clock_switch.lclk_port_hold$_DFF_P_}]
}

write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(MODEL)
