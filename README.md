# KERAVA-PFE

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on the
request port.  The engine fetches the page from DRAM, decodes its LZ4 sequences
in one of its decoder lanes into a DRAM staging area, and returns the waiting
demand lines on the fill port in arrival order.  It is one flat level,
`kerava_pfe`, on ASAP7, clocked at 1.4 GHz from MCLK (fast mode) or 1.0 GHz from
LCLK (alternate mode) through an in-block glitch-free switch, with scan shift on
TCLK.

![Routed layout, route-18 (release 1.0.1, rebuilt unchanged by signoff-6)](runs/kerava_pfe_routed.png)

The design is **signed off**.  Release 1.0.1 is commit 01acf48, with the
layout route-18.  Its release run, signoff-6, was `make signoff` with the
release bars on a clean checkout of 01acf48 with an empty build folder:
every stage to GDS, the hand-off views, `signoff run --release` and every
own check.  It gave SIGNOFF PASS with 30 checks passing (among them setup
and hold in all three modes at every corner, the port audit, electrical,
routing, DRC, LVS, IR drop, equivalence, gatesim, bench, coverage, mutants,
the goals, the record of figures and `rebuilt`), and every own check passed
(runs/signoff_run_6.rst).  The run rebuilt route-18's final DEF byte for
byte, and the abstract and the six timing models equal to those in
`views/`.  Every hand-off check passed on its views (run handoff-7).

Release 1.0.1 differs from release 1.0 (commit ad12cbb, signed off by run
signoff-5 on the same layout with the same figures) in its timing models
and hand-off checks.  After ad12cbb, `make handoff-check` was made to time
all six models in a parent, open the GDS and read both netlists (commits
8f1f3f9 and fdc1848).  On release 1.0's models three of its twelve model
comparisons failed (run handoff-5): each output pin carried the
capacitance of the block's own net to it, which the arcs already hold, so
at FF the models read setup 5.03 to 5.84 ps worse than the flat block,
against a tolerance of 5 ps.  Commit 4a338a0 sets that capacitance to 0;
with its models every hand-off check passes (runs handoff-6 and
handoff-7).  An integrator should take release 1.0.1.

Open:

- Thin margins: setup in fast mode at SS is +9.5 ps at sign-off and
  +3.9 ps on the flow's extraction, and hold at FF is +8.3 ps, little for
  a parent whose own timing of the block may differ from the block's.
- The reorder buffer's `ram_enable` mutant survives the design's own bench,
  which a release counts alone; only the read monitor, an extra bench,
  catches it.  Two other mutants cannot act at four lanes and are proved
  equal to the RTL (runs/mutants_survivors.rst).
- DRC judged 87 of the die's 435 windows, and LVS traced metal and vias to
  the cells' pins without device extraction, since the kit has no LVS deck.
- Power, IR drop and the paths that touch the memories rest on the
  memories' typical-only views and are estimates.
- The timing models read hold up to 1.93 ps better than the flat block
  (runs handoff-6 and handoff-7).

The specification is in `doc/` (specification, interface, pin order, design
review, integration notes) and the run records are in `runs/`.  A miss
that is still open is listed, with its figure, in `signoff/pending`; the
list is empty.  The hand-off views are built by `make handoff`; the LEF
abstract and the six timing models are kept in `views/`.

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

Figures name the commit and the run that gave them.  Route-18 is the layout
that the flow makes from commit 17883c5 on, which adds a setup repair at
placement to the flow of route-17; the design, flow and constraints have not
changed since commit 0ab9257.  Signoff-6 is the whole run of `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 01acf48 (release 1.0.1), which
rebuilt route-18 from an empty build folder (runs/signoff_run_6.rst); every
figure equals that of signoff-5, the run of release 1.0 (ad12cbb).

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass at the release bars, nothing pending; every own check passes (signoff-4 of 0ab9257 failed only the record of four port audit figures, since added) | 01acf48, signoff-6 |
| Function | bench passes on RTL and netlists | sign-off's bench: 17 of 17 items; gatesim on the synthesized and final netlists: 24 of 24 items | 01acf48, signoff-6 |
| Coverage | 90% of lines and branches | pass (3 of 3 items): 98.9% of lines (1,475 of 1,492) and of branches (624 of 631) with the design's own bench | 01acf48, signoff-6 |
| Mutants | 85% of 30, 70% of 20 in control | pass: 27 of 30 (90.0%) and 20 of 20 with the design's own bench, as a release counts them; the reorder buffer's `ram_enable` mutant survives that bench and is caught by the read monitor, the extra bench outside a release (28 of 30 in run mut-main); the two others are proved equal to the RTL at four lanes (runs/mutants_survivors.rst) | 01acf48, signoff-6; d42d00b, mut-main |
| Protocol models | no error, no deadlock | pass, five runs (3.0 M, 6.5 M, 15.3 M, 13.9 M and 22,644 states), the next-page entry included | 61d25d7, `make model` |
| Sustained rate per lane | at least 7.2 bytes per cycle on incompressible pages, page changes included | 7.63 (7.60 on each lane) at the design point of 64 cycles of read latency; sign-off's goals check: pass; with the input buffer's room mutant the run fails at 5.17 | 01acf48, signoff-6; 46b87c1, mut-room |
| Die area | at most 41,450 um2 | 41,263 um2 (285.12 x 144.72 um) | 01acf48, signoff-6 |
| Head fill latency | at most 8 cycles | 4 (workload and multi_demand), 5 (fill gap), 6 (same_cycle) | 01acf48, signoff-6 |
| Clock switch, RTL and netlist | no phase under 357 ps, at most 8 LCLK cycles, no request or fill lost | 357 ps, 6.64 LCLK cycles, none lost, on RTL and on route-18's netlist (308 switches, 15 refused) | a8d7245, `tests/clock_switch` in the CI rehearsal; 01acf48, signoff-6's `clock-switch-netlist` |
| Scan shift | every chain shifts | pass: 16 chains of 1,574 and 1,575 flops, 25,197 in all, on route-18's netlist | 01acf48, signoff-6's `scan-shift` |
| Four-state reset | no control output unknown after reset | pass on RTL and on route-18's netlist (34 ports classified) | 01acf48, signoff-6 |
| Size | about 80,000 cells | 83,794 cells at `LANES` = 4 (sign-off's size counts 83,770, without the 24 memories) | 01acf48, synthesis and signoff-6 |
| Memories | 44 (requirements, at the planned 8 lanes) | 24 at 4 lanes | 01acf48 |
| Setup, hold, every mode and corner | no negative slack, extracted, 5% OCV | pass, 72 of 72 items: setup +9.5 ps in fast mode at SS, hold +8.3 ps at FF; alternate and shift setup +189.4 ps at SS | 01acf48, signoff-6 |
| Setup and hold after the routed repair, flow's extraction | no negative slack | setup +3.9 ps at SS, hold +12.1 ps at FF | 01acf48, signoff-6's `check-routed` (route-18 alike) |
| Fast mode after placement, ideal clocks | no negative slack | +22.6 ps (alternate mode +182.4 ps); -46.3 ps on route-17 before the placed repair | 17883c5, route-18 |
| Skew | 60 ps in fast and alternate mode | 56.8 ps at SS, 47.3 ps at FF | 01acf48, signoff-6's `check-clock-tree` |
| Insertion delay, ports through the switch | at most 380 ps | 368.5 ps (fast) and 368.2 ps (alternate) at SS | 01acf48, signoff-6's `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass (19 of 19 items) | 01acf48, signoff-6 |
| SLVT share | at most 35% of cells | 6.0% of 109,817 cells | 01acf48, signoff-6's `check-cells` |
| Outline | 2:1 at 58% | core 280.80 x 140.40 um, 58.07% | 01acf48, signoff-6's `check-cells` |
| Routing | signal M1 to M7, M8 and M9 for power, no violation | router: 0 violations, 11 gcell edges over the reserve at global route; sign-off's routing: pass (6 of 6 items); drc: pass (3 of 3); antenna: not applicable, the kit has no antenna rules | 01acf48, route-18 and signoff-6 |
| LVS | every pin on its net | pass (7 of 7 items) | 01acf48, signoff-6 |
| Equivalence | proved | sign-off's rtl: pass (6 of 6), equiv: pass (6 of 6); the project's two-step proof of the routed netlist passes and finds its changed gate | 01acf48, signoff-6 and its `equiv-fails` |
| Crossings | every crossing listed | pass (10 of 10 items) | 01acf48, signoff-6 |
| Structure | no unlisted unread input or fighting driver | pass (7 of 7 items) | 01acf48, signoff-6 |
| Static IR drop | 3% per rail | pass: 2.43% on VDD (17.0 mV), 2.24% on VSS (15.7 mV) | 01acf48, signoff-6 |
| Clocks, SDC, constrained, exceptions | sign-off's audit of every port | pass: clocks 15 of 15 (port register skew 23.1 ps at SS against 35.7 in fast mode, clock slew 48.1 ps at TT), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 | 01acf48, signoff-6 |
| Power | on the workload's activity | pass (5 of 5 items), 271.7 mW | 01acf48, signoff-6 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reports, pin order | 26 views built by `make handoff`; sign-off's rebuilt: pass (7 of 7 items); `make handoff-check`, which reads each view as its user does: every check passes, the models within 0.95 ps of the flat block on setup and 1.93 ps optimistic on hold; every check fails on its bad input; release 1.0's models had failed 3 of 12 comparisons (setup at FF, 5.03 to 5.84 ps against 5) (runs/handoff_views.rst) | 01acf48, signoff-6 and handoff-7; ad12cbb, handoff-5 |
| CI | `make ci` from a clean clone, aim 30 minutes | every step passes in 903 s (922 s at 9526cbf) | 0d66057, CI rehearsal |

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
| `make signoff` | the layout to GDS, the whole sign-off run and every own check; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff`, `make handoff-views` | the hand-off views from the final layout, and the copy of the abstract and the six timing models into `views/` |
| `make handoff-check`, `make handoff-check-fails` | each view read as its user reads it, and each of those checks on a bad input |
| `make picture`, `make routed-picture` | the layout pictures in `runs/` |
| `make pins` | the pin order, from the top's port list |
