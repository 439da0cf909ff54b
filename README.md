# KERAVA-PFE

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on the
request port.  The engine fetches the page from DRAM, decodes its LZ4 sequences
in one of its decoder lanes into a DRAM staging area, and returns the waiting
demand lines on the fill port in arrival order.  It is one flat level,
`kerava_pfe`, on ASAP7, clocked at 1.4 GHz from MCLK (fast mode) or 1.0 GHz from
LCLK (alternate mode) through an in-block glitch-free switch, with scan shift on
TCLK.

![Routed layout, run route-13](runs/kerava_pfe_routed.png)

The design is **not signed off**.  A whole sign-off run has been made on
the routed layout of commit e602cd4 (run route-9, record
`runs/signoff_run_1.rst`).  Setup and hold pass in all three modes at
every corner there, as do the function, logic, layout and deck checks.
Static IR drop missed its limit there and passes on the later layout with
close M5 straps over the memories (route-13), the structure check failed on
the scan outputs (mended in commit ad2380b), the timer's audit of the ports
ran past its time-out, and the sustained-rate goal is missed.  The specification is in
`doc/` (specification, interface, pin order, design review, integration
notes); the run records are in `runs/`; the misses that are still open
are listed, each with its figure, in `signoff/pending`.

## RTL freeze

The RTL froze at commit 2b9aaf4: 81,781 cells and 24,672 registers after
synthesis, on an outline of 278.64 x 139.32 um of core (282.96 x 143.64 um
of die, 40,644 um2) at 58.1% starting utilization.  The one planned change
after the freeze is the lanes' next-page entry.  Every later RTL change
names in its commit message the report line, review finding or failing
test that asks for it.

## Targets and results

Figures name the commit and the run that gave them.  Route-13 is the
layout of commit 2b68087, which `make ci` rebuilds; route-11 is that of
2e5208f; signoff-1 is the whole sign-off run on route-9 (commit e602cd4).

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Function | bench passes on RTL and netlists | 12 of 12 runs on RTL; bench, gatesim (synthesized and final netlist, four starts each) pass | e602cd4, signoff-1 |
| Coverage | 90% of lines and branches | pass | e602cd4, signoff-1 |
| Mutants | 85% of 30, 70% of 20 in control | pass, 4 survivors (listed in the run record) | e602cd4, signoff-1 |
| Protocol models | no error, no deadlock | pass (3.0 M, 6.5 M and 22,644 states) | 67772ca, `make model` |
| Sustained rate per lane | at least 7.2 bytes per cycle on incompressible pages, page changes included | 6.45 (open) | e602cd4, signoff-1, bench incompressible |
| Die area | at most 41,450 um2 | 40,644 um2 | 2b68087, route-13 |
| Head fill latency | at most 8 cycles | 4 (workload, multi_demand), 6 (same_cycle) | 755a01e, bench and `tests/latency` |
| Clock switch, RTL and netlist | no phase under 357 ps, at most 8 LCLK cycles, no request or fill lost | 357 ps, 6.64 LCLK cycles, none lost, on RTL and on the routed netlist | 2b68087, `tests/clock_switch`, `make clock-switch-netlist` on route-13 |
| Scan shift | every chain shifts | 16 chains of 1,540 and 1,541 flops, 24,650 in all | 2b68087, `make scan-shift` on route-13 |
| Four-state reset | no control output unknown after reset | 9 control outputs known on RTL and routed netlist | 2b68087, `make reset-four-state` and `reset-four-state-netlist` on route-13 |
| Size | about 80,000 cells | 81,941 cells at `LANES` = 4 | e0e7037, synthesis |
| Memories | 44 (requirements, at the planned 8 lanes) | 24 at 4 lanes | e0e7037 |
| Setup, hold, every mode and corner | no negative slack | pass (72 of 72 items) on route-9 (setup +12.7 ps, hold +2.5 ps), route-11 (+15.2 ps, +2.9 ps) and route-13 (+9.6 ps, +2.2 ps) | e602cd4, signoff-1; 2e5208f and 2b68087, `--only slack,electrical` |
| Setup and hold after the routed repair, flow's extraction | no negative slack | setup +5.9 ps at SS (fast), hold +2.7 ps at FF, one corner a session | 2b68087, route-13 |
| Fast mode after placement, ideal clocks | closed by the routed repair | -8.2 ps (open) | 2b68087, route-13 |
| Skew | 60 ps in fast and alternate mode | 38.9 ps at SS, 37.8 ps at FF | 2b68087, route-13, `make check-clock-tree` |
| Insertion delay, ports through the switch | at most 380 ps | 337.7 ps at SS | 2b68087, route-13, `make check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass | e602cd4, signoff-1 |
| SLVT share | at most 35% of cells | 5.4% | 2b68087, route-13, `make check-cells` |
| Outline | 2:1 at 58% | 278.64 x 139.32 um, 58.09% | 2b68087, route-13, `make check-cells` |
| Routing | signal M1 to M7, M8 and M9 for power, no violation | routed on M2 to M7; router, routing and DRC checks pass | e602cd4, signoff-1 |
| LVS | every pin on its net | pass | e602cd4, signoff-1 |
| Equivalence | proved | sign-off's rtl and equiv pass; the project's two-step proof passes (exit 0) | e602cd4, signoff-1; 2b68087, `make equiv-fails` on route-13 |
| Crossings | every crossing listed | pass | e602cd4, signoff-1 |
| Structure | no unlisted unread input or fighting driver | failed on signoff-1 (reserved `req_data[9:8]`, scan outputs); passes on route-11 and route-13 | e602cd4, signoff-1; 2e5208f and 2b68087, `--only structure` |
| Static IR drop | 3% per rail | 4.34% VDD, 4.36% VSS on route-9; 2.44% on route-13 | e602cd4, signoff-1; 2b68087, `--only power,ir` |
| Clocks, SDC, constrained, exceptions | sign-off's audit of every port | no verdict: the audit ran past its 60-minute time-out (open) | e602cd4, signoff-1 |
| Power | on the workload's activity | 267.9 mW: standard cells 61.4, memories 162.5 by their Liberty views and 44.0 added by the specification's figures | e602cd4, signoff-1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; structure, ir, clocks, sdc, constrained, exceptions and goals fail | e602cd4, signoff-1 |

The sustained-rate goal needs eight lanes, and eight lanes (124,176 cells)
exceed both the size that the plan's rule selects and what a whole sign-off run
fits on this machine.  The trial synthesis record in `runs/` gives the figures.
Sign-off counts each memory at its own Liberty power (about 7.3 mW) with the
specification's 1.5 or 2.5 mW added on top, so the IR figures rest on four to
six times the memory power that the requirements state; the run record
explains it.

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
early run on the placed layout, the flow on through clock tree, routing, the
routed repair and extraction with its router and slack checks, the clock-tree
and cell checks, the scan shift, the clock-switch test and the four-state
reset check on the routed netlist, each own check with its failing case, and
the equivalence proof of the routed netlist against the RTL.  A miss fails it
unless `signoff/pending` lists it.  Independent steps run side by side, up to
four at a time: the function checks and tests beside the layout, the early
run beside the clock tree and routing, and the checks of the routed layout
together.  Each step writes its log under `build/kerava_pfe/logs/ci`, which
is printed when the step fails.  The layout flow runs at a fixed eight
threads, so that a run repeats exactly.  Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, all runs |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow to placement, stage by stage |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, routed repair, extraction with routed timing, merged GDS |
| `make check-clock-tree`, `make check-cells` | skew and insertion, SLVT share, outline and utilization |
| `make scan-shift`, `make clock-switch-netlist`, `make reset-four-state-netlist` | the netlist simulations |
| `make equiv`, `make equiv-fails` | the equivalence proof, and its failing case |
| `make signoff` | the layout to GDS, the whole sign-off run and every own check |
| `make picture`, `make routed-picture` | the layout pictures in `runs/` |
| `make pins` | the pin order, from the top's port list |
