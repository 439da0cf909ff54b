# KERAVA-PFE, the DDR5-6400 grade: the specification's limits for the level kerava_pfe with a 1.6 GHz memory clock

kind = "block"
kit = "asap7"

# planned size about 80,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis: 1.5 mW each window macro, 2.5 mW every other macro
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 2.5

# source clocks, in every mode: MCLK is half the 3.2 GHz DRAM clock of DDR5-6400;
# setup uncertainty is 3% of the period, hold 8 ps
[[timing.clock]]
name = "mclk"
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "lclk"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# the core clock at the switch output, one rate per mode
[[timing.clock]]
name = "*"
modes = ["fast"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "*"
modes = ["alternate"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets as at DDR5-5600: the neighbours' own paths and the parent's wires to them do not shorten with the period

# request in
[[timing.port]]
name = "req_*"
modes = ["fast"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "req_*"
modes = ["alternate"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# DRAM read request out
[[timing.port]]
name = "rdreq_*"
modes = ["fast"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "rdreq_*"
modes = ["alternate"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# DRAM read data in, credited
[[timing.port]]
name = "rdat_*"
modes = ["fast"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "rdat_*"
modes = ["alternate"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# staging write out
[[timing.port]]
name = "stg_*"
modes = ["fast"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "stg_*"
modes = ["alternate"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# fill out, to the farther neighbour
[[timing.port]]
name = "fill_*"
modes = ["fast"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "fill_*"
modes = ["alternate"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# sustained rate of a lane on literal runs: 8 bytes per cycle, so eight lanes give one line per cycle;
# 90% of it held over whole pages, page changes included
[[goal]]
figure = "bench_incompressible_bytes_per_cycle_per_lane"
min = 7.2

# a head demand's line leaves the fill port at most 8 cycles after its last byte decodes
[[goal]]
figure = "bench_fill_latency_cycles"
max = 8

# the outline of the DDR5-5600 grade, whose place the grade takes in the parent
[[goal]]
figure = "die_area_um2"
max = 41450
