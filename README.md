# KERAVA-PFE

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on the
request port.  The engine fetches the page from DRAM, decodes its LZ4 sequences
in one of its decoder lanes into a DRAM staging area, and returns the waiting
demand lines on the fill port in arrival order.  It is one flat level,
`kerava_pfe`, on ASAP7, clocked at 1.4 GHz from MCLK (fast mode) or 1.0 GHz from
LCLK (alternate mode) through an in-block glitch-free switch, with scan shift on
TCLK.

![Routed layout, run route-16](runs/kerava_pfe_routed.png)

The design is **not signed off**.  Release 1.0 is commit 1badaf0.  Its release
run, signoff-2, was `make signoff` on a clean checkout with an empty build
folder: every stage to GDS, the hand-off views and the sign-off command.  It
was stopped before sign-off's port audit ended, so `clocks`, `sdc`,
`constrained`, `exceptions` and the goals have no verdict on it, and the
project's own checks ran on the same layout in the working checkout instead.
Every sign-off check that ended passed, among them setup and hold in all three
modes at every corner, electrical, routing, DRC, LVS, IR drop, equivalence,
gatesim, bench, coverage and mutants.  The port audit alone (run audit-1, on
an older layout) passed `sdc`, `constrained` and `exceptions` and failed
`clocks`.

The specification is in `doc/` (specification, interface, pin order, design
review, integration notes), the run records are in `runs/`, and the misses
that are still open are listed, each with its figure, in `signoff/pending`.
The hand-off views are built by `make handoff`; the LEF abstract and the six
timing models are kept in `views/`.

## RTL freeze

The RTL froze at commit 2b9aaf4: 81,781 cells and 24,672 registers after
synthesis, on an outline of 278.64 x 139.32 um of core (282.96 x 143.64 um
of die, 40,644 um2) at 58.1% starting utilization.  The one planned change
after the freeze, the lanes' next-page entry, landed in commits 9d95455 and
b393430 after its own review (design review, Next-page entry review):
83,794 cells and 25,219 registers, a core of 280.80 x 140.40 um and a die of
41,263 um2.  Every later RTL change names in its commit message the report
line, review finding or failing test that asks for it.

## Targets and results

Figures name the commit and the run that gave them.  Route-16 is the layout
of commits 1badaf0 (release 1.0) and 1b0b673; signoff-2 is the whole run of
`make signoff` on a clean checkout of 1badaf0, which rebuilt route-16 from an
empty build folder.  Route-17 is the layout that `make ci` rebuilds from
commit e3324c2 on, with the routed correction of the memory clocks and the
fast-corner hold repair.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Function | bench passes on RTL and netlists | 12 of 12 runs on RTL, seeds 1 to 8 (`make bench`); sign-off's bench: 17 of 17 items pass; gatesim: pass | 739ecf1, `make bench`; 1badaf0, signoff-2 |
| Coverage | 90% of lines and branches | pass (3 of 3 items) | 1badaf0, signoff-2 |
| Mutants | 85% of 30, 70% of 20 in control | pass, 6 survivors of 50 drawn (listed in runs/signoff_run_2.rst); the reorder buffer's `ram_enable` mutant is caught by the read monitor of `make bench` only, since sign-off's bench may not reach inside the design | 1badaf0, signoff-2; 335f04c, `make bench` |
| Protocol models | no error, no deadlock | pass, five runs (3.0 M, 6.5 M, 15.3 M, 13.9 M and 22,644 states), the next-page entry included | 61d25d7, `make model` |
| Sustained rate per lane | at least 7.2 bytes per cycle on incompressible pages, page changes included | 7.63 (7.60 on each lane) at the design point of 64 cycles of read latency; sign-off's goals check: not judged: signoff-2 was still running this check at the stop | 739ecf1, bench incompressible; 1badaf0, signoff-2 |
| Die area | at most 41,450 um2 | 41,263 um2 (285.12 x 144.72 um) | 1badaf0, route-16 |
| Head fill latency | at most 8 cycles | 4 (workload, multi_demand with held next-page demands), 5 (fill gap), 6 (same_cycle) | 739ecf1, bench and `tests/latency` |
| Clock switch, RTL and netlist | no phase under 357 ps, at most 8 LCLK cycles, no request or fill lost | 357 ps, 6.64 LCLK cycles, none lost, on RTL and on route-16's netlist | 1badaf0, `tests/clock_switch` and `make clock-switch-netlist` on route-16 |
| Scan shift | every chain shifts | 16 chains of 1,574 and 1,575 flops, 25,197 in all | 1badaf0, `make scan-shift` on route-16 |
| Four-state reset | no control output unknown after reset | pass on RTL and on route-16's netlist | 1badaf0, `make reset-four-state` and `reset-four-state-netlist` |
| Size | about 80,000 cells | 83,794 cells at `LANES` = 4 | 1b0b673, synthesis |
| Memories | 44 (requirements, at the planned 8 lanes) | 24 at 4 lanes | 1b0b673 |
| Setup, hold, every mode and corner | no negative slack, extracted, 5% OCV | pass, 72 of 72 items on route-16 (setup +19.3 ps at SS, hold +2.3 ps at FF); route-17: pass, 72 of 72 items, setup +17.0 ps, hold +6.8 ps | 1badaf0, signoff-2; e3324c2, route-17, `--only slack,electrical,power,ir` |
| Setup and hold after the routed repair, flow's extraction | no negative slack | route-16: setup +12.4 ps at SS, hold +3.2 ps at FF; route-17: setup +12.0 ps, hold +12.1 ps at FF | 1badaf0, route-16; e3324c2, route-17 (CI rehearsal) |
| Fast mode after placement, ideal clocks | closed by the routed repair | -46.3 ps (pending) | 1b0b673, route-16 and route-17 |
| Skew | 60 ps in fast and alternate mode | route-16: 61.4 ps at SS (missed), 50.1 ps at FF; route-17: 56.6 ps at SS, 50.1 ps at FF | 1badaf0, route-16; e3324c2, route-17, `make check-clock-tree` |
| Insertion delay, ports through the switch | at most 380 ps | route-16: 377.4 ps (fast) and 379.5 ps (alternate) at SS; route-17: 377.5 and 379.6 ps | 1badaf0, route-16; e3324c2, route-17 |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass (19 of 19 items) | 1badaf0, signoff-2 |
| SLVT share | at most 35% of cells | 6.2% on route-16, 6.1% on route-17 | `make check-cells` |
| Outline | 2:1 at 58% | core 280.80 x 140.40 um, 58.07% | 1badaf0, route-16, `make check-cells` |
| Routing | signal M1 to M7, M8 and M9 for power, no violation | router: 0 violations, 25 gcell edges over the reserve at global route; sign-off's routing: pass; drc: pass; antenna: not judged: signoff-2 was still running this check at the stop | 1badaf0, route-16 and signoff-2 |
| LVS | every pin on its net | pass (7 of 7 items) | 1badaf0, signoff-2 |
| Equivalence | proved | sign-off's rtl: pass, equiv: pass; the project's two-step proof passes (exit 0) and finds its changed gate | 1badaf0, signoff-2; `make equiv-fails` on route-16 |
| Crossings | every crossing listed | pass | 1badaf0, signoff-2 |
| Structure | no unlisted unread input or fighting driver | pass | 1badaf0, signoff-2 |
| Static IR drop | 3% per rail | route-16: pass; route-17: 2.44% VDD, 2.25% VSS | 1badaf0, signoff-2; e3324c2, route-17 |
| Clocks, SDC, constrained, exceptions | sign-off's audit of every port | sdc, constrained and exceptions pass on the layout of audit-1; clocks failed there (synchronizers hung on the ports, since given a buffer; clock slew 78.3 ps at TT); on route-16: clocks not judged: signoff-2 was still running this check at the stop, sdc not judged: signoff-2 was still running this check at the stop, constrained not judged: signoff-2 was still running this check at the stop, exceptions not judged: signoff-2 was still running this check at the stop | audit-1; 1badaf0, signoff-2 |
| Power | on the workload's activity | pass (274 mW in the IR analysis on the workload's activity) | 1badaf0, signoff-2 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reports, pin order | 26 views built by `make handoff`, each checked as its user reads it; sign-off's rebuilt: pass (7 of 7) | 1badaf0, handoff-2 and signoff-2 |
| Whole sign-off run | SIGNOFF PASS | no verdict: signoff-2 was stopped during its port audit; every check that had ended passed (runs/signoff_run_2.rst) | 1badaf0, signoff-2 |

Sign-off counts each memory at its own Liberty power (about 7.3 mW) with the
specification's 1.5 or 2.5 mW added on top, so the IR figures rest on four to
six times the memory power that the requirements state.  Figures that rest on
the memories' typical-only timing views are estimates.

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
