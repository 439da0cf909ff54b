create_clock -name tclk -period 10000 [get_ports tclk]
set tclk_group tclk
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

if {$mode eq "shift"} {
  create_generated_clock -name core_tclk -source [get_ports tclk] -master_clock tclk -divide_by 1 [get_pins $core_clock_pin]
  set_clock_uncertainty -setup 300 [get_clocks core_tclk]
  set_clock_uncertainty -hold 8 [get_clocks core_tclk]
  lappend tclk_group core_tclk
  set core_clock core_tclk
}
