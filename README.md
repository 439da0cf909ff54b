# KERAVA-PFE

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on the
request port.  The engine fetches the page from DRAM, decodes its LZ4 sequences
in one of its decoder lanes into a DRAM staging area, and returns the waiting
demand lines on the fill port in arrival order.  It is one flat level,
`kerava_pfe`, on ASAP7, clocked at 1.4 GHz from MCLK (fast mode) or 1.0 GHz from
LCLK (alternate mode) through an in-block glitch-free switch, with scan shift on
TCLK.

![Placed layout, run place-7](runs/kerava_pfe_placed.png)

The design is **not signed off**.  The full RTL, its testbench and the protocol
models pass, and the layout has been taken through clock tree, routing and a
merged GDS, but timing is not closed after routing and no whole sign-off run
has been made yet.  The specification is in `doc/` (specification, interface,
pin order, design review, integration notes); the run records are in `runs/`;
the misses that are still open are listed, each with its figure, in
`signoff/pending`.

## Targets and results

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Function | bench passes on RTL | 12 of 12 runs pass | 1ab396a, `make bench` |
| Sign-off source checks | lock, design, bench | pass | b96bb10, CI check of `signoff run --only lock,design,bench,coverage,mutants` |
| Coverage | 90% of lines and branches | pass | b96bb10, the same run |
| Mutants | 26 of 30, 14 of 20 in control | pass (4 survivors: two cannot change an output at four lanes, one acts only during reset, one only slows input) | 7148456, `signoff run --only mutants` |
| Protocol models | no error, no deadlock | pass (3.0 M, 6.5 M and 22,644 states) | 67772ca, `make model` |
| Sustained rate | 900 lines per 1,000 cycles | 289 (open, 4 lanes) | 2bc650b, bench workload |
| Head fill latency | at most 8 cycles | 4 (workload, multi_demand), 6 (same_cycle) | 755a01e, bench and `tests/latency` |
| Clock switch | no phase under 357 ps, at most 8 LCLK cycles, no request or fill lost | 357 ps, 6.64 cycles, none lost, lock race and test mode pass (RTL only) | 755a01e, `tests/clock_switch` |
| Size | about 80,000 cells | 81,424 cells at `LANES` = 4 | 1ab396a, place-7 synthesis |
| Memories | 44 (requirements, at the planned 8 lanes) | 24 at 4 lanes | 1ab396a, place-7 |
| Fast mode, 714 ps | no negative slack | -33.2 ps after placement, ideal clocks (open) | 1ab396a, place-7 |
| Alternate mode, 1,000 ps | no negative slack | +153.8 ps after placement, ideal clocks | 1ab396a, place-7 |
| Routed, fast mode at SS | no negative slack | -176.1 ps (open), on the clock switch's and reset synchronizers' registers | 5aa00f3, CI check route |
| Routed, alternate and shift at SS | no negative slack | +101.4 ps and +143.1 ps | 5aa00f3, CI check route |
| Routed hold, FF, every mode | no negative slack | -20.1 ps (open) | 5aa00f3, CI check route |
| Skew, insertion delay | 60 ps, 380 ps, both modes | 61.2 ps, 325 to 387 ps at the registers (open; no project script yet) | 2bc650b, route-4 |
| SLVT share | at most 35% of cells | 8.1% of placed cells | 1ab396a, place-7 |
| Outline | 2:1 at 58% | 278.6 x 139.3 um, 58.0% | 1ab396a, place-7 |
| Routing | signal M1 to M7, M8 and M9 for power, no router violation | routed on M2 to M7, 0 violations | 5aa00f3, CI check route |
| Equivalence, netlist against RTL | proved | no answer within 1,800 s (open) | 5aa00f3, CI check |
| Whole sign-off run | SIGNOFF PASS | not yet run | |
| Static IR drop | 3% per rail | not yet run | |

The sustained-rate goal needs eight lanes, and eight lanes (124,176 cells)
exceed both the size that the plan's rule selects and what a whole sign-off run
fits on this machine.  The trial synthesis record in `runs/` gives the figures.

## Building and testing

The project needs the sign-off command `signoff`, the tools listed in
`tools/README.rst` (synthesis, layout, simulation and equivalence), OpenROAD,
Yosys, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`.  Make
`build/` a link to a folder outside the checkout before the first run.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, sign-off's source, bench, coverage and
mutant checks, the clock-switch and latency tests, the flow through placement
with its slack check, the floorplan check and its failing case, sign-off's
early run on the placed layout, the flow on through clock tree, routing and
extraction with its router and slack checks, and the equivalence proof of the
routed netlist against the RTL.  A miss fails it unless `signoff/pending`
lists it.  Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, all runs |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow to placement, stage by stage |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, extraction with routed timing, merged GDS |
| `make equiv` | the equivalence proof |
| `make picture` | the layout picture in `runs/` |
| `make pins` | the pin order, from the top's port list |
