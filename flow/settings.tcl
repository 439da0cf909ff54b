set design kerava_pfe
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads 8

# setup
set corner SS
set vt_flavours {L R SL}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256}
set dont_use {DFFHQx4_* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# floorplan
set start_utilization 0.58
set aspect_ratio 2.0
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_grid_y 2.16

# macros
set lane_pattern {g_lane\[(\d+)\]}
set channel 4.0
set wide_channel 10.0
set south_channel 8.0
set macro_halo 2.0
set south_setback 20.16
# the matcher pair starts east of lane 2's bank 1 and FIFO, so that three memories never stack in one column and
# leave the horizontal routes across it only M6
set east_setback 8.5
set mouth_depth 8.0

# pins
set pin_list $::env(PIN_LIST)
set pin_layers {M5 M7}
set pin_edge_margin 10.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.35 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.224 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.2 pitch 16.2 offset 3.0}
set m9_strap {width 1.6 spacing 1.2 pitch 16.2 offset 3.0}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# routing layers
set signal_layers M1-M7
set clock_layers M4-M7

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_chains 16

# placement
set place_density 0.72
set place_pad 1
# the placer's estimate averages the router's gcells, and at 1.0 it left the router's worst edges over their reserve
set place_route_aim 0.9
set max_fanout 24
# the setup repair draws some input buffers away from their pins, and a timing model lumps the wire left on a pin:
# with 22 fF there the models read hold up to 68 ps better than the flat block (runs grade-1 and handoff-9), and with
# 9 fF on req_valid 24 ps (handoff-13). Every input keeps a buffer of its own, and one that the repair still draws
# away goes back to its pin
set input_buffers_at_pins 1

# clock tree
set corner_libraries {slow SS fast FF}
set clock_rc_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 20
# the clock pins' limit is 60 ps at the typical corner; 55 ps at the slow one lets a leaf drive about 50 pins
set clock_max_slew 55
# every clock gate drives a tree of its own, and the x1 gate adds 15 ps to each of the three gates on the deepest way
set clock_gate_master ICGx3_ASAP7_75t_SL
set source_clock_ports {mclk lclk tclk}
set port_clock_buffer BUFx4_ASAP7_75t_SL
set switch_cells {u_clock_switch.u_clock_join OR2x2_ASAP7_75t_SL u_clock_switch.u_core_clock_mux AO22x2_ASAP7_75t_SL}
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_reach 80
# a tree buffer feeds at most three memory buffers, and only a strong one feeds any: seven on one BUFx4 left the
# registers behind it 50 ps late (route-15), and with two the ten memory clock pins of lane 0 at the west edge found
# only leaf buffers free for its FIFO, 45 to 60 ps late
set macro_clock_share 3
set macro_clock_drivers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_clock_rounds 4
set macro_clock_tolerance 5
set macro_clock_pad BUFx2_ASAP7_75t_SL
set macro_clock_pads 4
# the skew limit covers the memories' clock pins too, so they aim near the registers' mean and hold repair pads their
# inputs; the aim is 10 ps early because after routing most memories came out 5 to 40 ps late with no free tree
# buffer within reach, while the routed trim can always pad an early one
set macro_clock_lead 10
# the tree's levels lie about 40 ps apart in the lanes, and a memory hung on the one nearest its aim came out up to
# 35 ps late, which only a move to an earlier tree buffer could mend and none lay within reach (trial-2): each memory
# hangs on a tree buffer aimed 35 ps early, and one to three delay buffers of about 20 ps bring it to its aim
set macro_clock_source_lead 35
set macro_clock_source_tolerance 12
# a trunk buffer of each gate's tree feeds up to twelve memory buffers within 120 um; the tree buffer that feeds it
# aims 80 ps ahead of the memory buffers' aim, what the trunk's cell and wires and a memory buffer added at the
# clock tree stage (trial-5 in a scratch run: 40 ps to the trunk's output, 25 to 35 more to a memory buffer's)
set macro_clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_trunk_share 12
set macro_clock_trunk_reach 120
set macro_clock_trunk_lead 80
set macro_clock_trunk_window 20
# the routed trim of the registers' leaf buffers puts up to two pads of about 25 ps in front of each leaf whose
# registers start over 48 ps before the latest register, keeping its own latest 2 ps under that
set register_clock_window 48
set register_clock_guard 2
set register_clock_rounds 3
set register_clock_pads 2
set register_clock_pad BUFx2_ASAP7_75t_SL
set register_clock_pad_delay 25
# the routed tree comes out up to 20 ps apart from its estimate at the fast corner
set hold_margin 10

# routing
# M1 holds the cells' pins, and wires on it would take their access
set route_layers M2-M7
# the upper layers hold no pins, so the router can fill more of their tracks; every memory pin leaves on M4, and
# the via stacks under the M5 straps take horizontal tracks on M2 and M4 in the band under the south memories
set route_adjustments {M2 0.2 M3 0.25 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set pin_access_keepout 0.05
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# routed repair
# the routed tree spreads about 30 ps wider than its estimate, most on the long nets of the lanes' gate trees
set routed_max_skew 30
set routed_setup_margin 5
# two rounds left a memory moved in the last one 25 ps early and unpadded
set macro_clock_trim_rounds 4
# the repair's figure, from both corners in one session, read 2 to 5 ps above sign-off's hold on route-5 to route-14;
# 12 ps left +7.1 ps at sign-off on route-14, and 15 ps ended lower, at +8.5 ps in the repair
set routed_hold_margin 12
# sign-off's extraction gave one net of trial-10 4% more capacitance than the flow's, and its slew 326.0 ps against
# the flow's 312.1 ps, over the 320 ps limit; the routed repair keeps 6% of each slew and capacitance limit in hand
set routed_limit_margin 6
# with a buffer at its pin, the scan enable reaches the nearest scan enables 5.8 ps too soon for hold in shift mode at
# FF (run grade-3), so the routed hold repair times it too
set scan_enable_hold 1

# settings that differ by speed grade stand in a file of the grade's own, read last
if {[info exists ::env(GRADE)] && [file exists flow/grade_$::env(GRADE).tcl]} {
  source flow/grade_$::env(GRADE).tcl
}
