create_clock -name mclk -period $mclk_period [get_ports mclk]
set mclk_group mclk
set_clock_uncertainty -setup $mclk_setup_uncertainty [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

if {$mode eq "fast"} {
  create_generated_clock -name core_mclk -source [get_ports mclk] -master_clock mclk -divide_by 1 [get_pins $core_clock_pin]
  set_clock_uncertainty -setup $mclk_setup_uncertainty [get_clocks core_mclk]
  set_clock_uncertainty -hold 8 [get_clocks core_mclk]
  lappend mclk_group core_mclk
  set core_clock core_mclk
}
