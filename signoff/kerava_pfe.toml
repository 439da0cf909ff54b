include = "signoff/kerava_pfe.limits.toml"
# the design with the bench as the project runs it: the given testbench and the cases that tests/bench.patch adds,
# in the copy that make bench-source makes
design = "build/bench_source/design.json"

# the timer's audit of every port ran past its 60 minutes in fast mode at SS
patience = 3

# the flow's build folder; make signoff passes its own
[vars]
build = "build/kerava_pfe"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "alternate"
sdc = ["constraints/alternate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_delay_ns = 0.714

# every port, clocks included, is driven by a BUFx4 and loaded with 10 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# status outputs to the memory PLL's controller: half of the core period
[[timing.port]]
name = "clksw_*"
modes = ["fast"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = "clksw_*"
modes = ["alternate"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "clksw_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# scan ports, driven and sampled by the tester: half of the core period
[[timing.port]]
name = "scan_in*"
modes = ["fast"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = "scan_in*"
modes = ["alternate"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["fast"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = "scan_out*"
modes = ["alternate"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# the interfaces in shift mode, where only the chains move
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into 16 chains by location after global placement"

[[allow]]
what = "unread_input"
names = ["req_data[8]", "req_data[9]"]
reason = "bits 9:8 are reserved in the demand packet and in the configuration packet alike, so no register reads them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through a synchronizer in each of the MCLK, LCLK and core domains"

[[crossing]]
scheme = "synchroniser"
from = ["mpll_locked"]
reason = "the memory PLL's lock pin is asynchronous and is synchronized into the core clock domain"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.mclk_on", "u_clock_switch.lclk_on"]
to = ["u_clock_switch.clksw_busy", "u_clock_switch.clksw_sel"]
reason = "the side being switched in reports itself on only while the core clock is stopped, so the core flops sample a settled level"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.lclk_reset_age[3]"]
to = ["u_clock_switch.mclk_on", "u_clock_switch.u_sync_lclk_on.first", "u_clock_switch.u_sync_lclk_on.q", "u_clock_switch.u_sync_want_mclk.first", "u_clock_switch.u_sync_want_mclk.q"]
reason = "after four LCLK cycles of reset the MCLK side is cleared whatever MCLK does, for an MCLK that does not run; the clear is asserted asynchronously, and each flop that it clears holds its reset value at its input when the clear releases, so the release changes none of them"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.switch_mclk", "u_clock_switch.mclk_on", "u_clock_switch.lclk_on"]
reason = "the switch's request and its enable handshake cross between the core, MCLK and LCLK domains through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.lclk_port_hold"]
reason = "the control ports' hold, on LCLK, rises only at an LCLK edge in reset and falls with the core reset, which it is ANDed with; in reset no value at those ports is a transfer, so the outputs may take their reset values at any time against the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.second"]
reason = "the core reset is synchronized into LCLK, where its release clears the hold that keeps the control ports at their reset values from the first LCLK edge in reset"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.mclk_on"]
to = ["u_clock_switch.u_sync_mclk_on.first", "u_clock_switch.u_sync_mclk_on.q"]
reason = "the reset of the LCLK side's copy of mclk_on: in reset the MCLK side's state holds the LCLK side's copy of it set, so that a sample taken before that side turned on is not trusted; the set releases as mclk_on falls, with 1 at the second stage's input, so only the first stage can resolve late, as in a synchronizer"

# the committed abstract and timing models, which make handoff builds from the final layout
[[rebuilt]]
committed = "views/kerava_pfe.lef"
built = "$build/handoff/kerava_pfe.lef"

[[rebuilt]]
committed = "views/kerava_pfe_*.lib"
built = "$build/handoff/kerava_pfe_*.lib"

# the bench again with the read monitor bound to the reorder buffer's memories, whose reads reach no port
[[extra_bench]]
top = "kerava_pfe_tb"
files = ["build/bench_source/tb/pfe_tb_pkg.sv", "build/bench_source/tb/pfe_tb_dram.sv", "build/bench_source/tb/pfe_tb_checker.sv",
  "build/bench_source/tb/kerava_pfe_tb.sv", "build/bench_source/tb/pfe_tb_rob_reads.sv"]
plusargs = ["+test=demand_timing +seed=1"]
