+define+CORE_CLOCK=clock_switch_tb.dut.clk
+define+MCLK_SIDE_STATE=clock_switch_tb.dut.u_clock_switch.mclk_on
+define+MCLK_SIDE_ON=1
+define+SWITCH_STATUS={clock_switch_tb.dut.u_clock_switch.mclk_on,clock_switch_tb.dut.u_clock_switch.lclk_on}
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/AND2x2_ASAP7_75t_R.sv
rtl/models/OR2x2_ASAP7_75t_R.sv
rtl/models/AO22x2_ASAP7_75t_R.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeregfile_64x64.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_64x256.sv
rtl/pfe_sync.sv
rtl/pfe_reset_sync.sv
rtl/pfe_clock_gate.sv
rtl/pfe_clock_switch.sv
rtl/pfe_ram_window.sv
rtl/pfe_ram_fifo.sv
rtl/pfe_ram_match.sv
rtl/pfe_ram_rob.sv
rtl/pfe_lane.sv
rtl/pfe_fetch.sv
rtl/pfe_xbar.sv
rtl/pfe_stage.sv
rtl/pfe_intake.sv
rtl/pfe_matcher.sv
rtl/pfe_rob.sv
rtl/kerava_pfe.sv
