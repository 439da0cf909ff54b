create_clock -name lclk -period 1000 [get_ports lclk]
set lclk_group lclk
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

if {$mode eq "alternate"} {
  create_generated_clock -name core_lclk -source [get_ports lclk] -master_clock lclk -divide_by 1 [get_pins $core_clock_pin]
  set_clock_uncertainty -setup 30 [get_clocks core_lclk]
  set_clock_uncertainty -hold 8 [get_clocks core_lclk]
  lappend lclk_group core_lclk
  set core_clock core_lclk
}
