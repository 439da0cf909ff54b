# the clock groups meet only at the switch's select synchronizers and its enable handshake, so each crossing gets one MCLK period of wire and no hold check
foreach from [list $mclk_group $lclk_group $tclk_group] {
  foreach to [list $mclk_group $lclk_group $tclk_group] {
    if {$from eq $to} continue
    set_max_delay -ignore_clock_latency $mclk_period -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# rst_n and mpll_locked are asynchronous pins that reach only their synchronizers
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n mpll_locked}]
set_false_path -hold -from [get_ports {rst_n mpll_locked}]
