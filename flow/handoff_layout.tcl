# the thread count given on the command line is kept, since corners.tcl sets the flow's own
set thread_limit [thread_count]
source flow/corners.tcl
set_thread_count $thread_limit
read_db $build/6_final.odb
set handoff $::env(HANDOFF)

# full-area obstructions on every layer in use; the pins are opened afterwards
write_abstract_lef -bloat_occupied_layers $handoff/work/abstract.lef

write_verilog $handoff/kerava_pfe.v
write_verilog -include_pwr_gnd $handoff/kerava_pfe_pg.v
