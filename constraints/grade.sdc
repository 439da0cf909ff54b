# The memory clock of each speed grade, in ps. DDR5-5600 runs MCLK at 0.714 ns and DDR5-6400 at 0.625 ns, half of
# its 3.2 GHz DRAM clock; setup uncertainty is 3% of the period in both. A sign-off mode names the grade in its
# variables, the flow in its environment (GRADE), and a hand-off copy in its first line; DDR5-5600 is the default.
if {![info exists GRADE]} {
  set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "5600"}]
}
set mclk_period [dict get {5600 714 6400 625} $GRADE]
set mclk_setup_uncertainty [dict get {5600 21.5 6400 18.75} $GRADE]
set mclk_half_period [expr {$mclk_period / 2.0}]
