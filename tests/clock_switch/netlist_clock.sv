`define CORE_CLOCK clock_switch_tb.dut.\u_clock_switch.u_core_clock_mux .Y
