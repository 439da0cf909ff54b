`define CORE_CLOCK clock_switch_tb.dut.\u_clock_switch.u_core_clock_mux .Y
`define SWITCH_STATUS {clock_switch_tb.dut.\u_clock_switch.mclk_on$_DFF_NP0_ .QN, clock_switch_tb.dut.\u_clock_switch.lclk_on$_DFF_NN1_ .QN}
`define MCLK_SIDE_STATE clock_switch_tb.dut.\u_clock_switch.mclk_on$_DFF_NP0_ .QN
`define MCLK_SIDE_ON 0
