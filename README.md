# KERAVA-PFE

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on the
request port.  The engine fetches the page from DRAM, decodes its LZ4 sequences
in one of its decoder lanes into a DRAM staging area, and returns the waiting
demand lines on the fill port in arrival order.  It is one flat level,
`kerava_pfe`, on ASAP7, clocked at 1.4 GHz from MCLK (fast mode) or 1.0 GHz from
LCLK (alternate mode) through an in-block glitch-free switch, with scan shift on
TCLK.

![Routed layout, release 1.1 (route-18 with the lane-guard ECO)](runs/kerava_pfe_lane_guard_routed.png)

The design is **signed off** as release 1.1, commit 54436f1: the layout
route-18 with the lane-guard ECO.  Its release run, signoff-7, was `make
signoff` with the release bars on a clean checkout of 54436f1 with an empty
build folder: route-18 to GDS (its final DEF equal byte for byte to
route-18's), the ECO and its hand-off views, `signoff run --release` on the
ECO's configuration and every own check.  It gave SIGNOFF PASS with 31
checks passing, among them the frozen check against route-18 and
equivalence with the patched RTL, and every own check passed
(runs/signoff_run_7.rst).  Every hand-off check passed on its views (run
handoff-8).

Release 1.1 changes one rule from release 1.0.1 (commit 01acf48, signed
off by run signoff-6): a `LANE_ENABLE` write whose bits for the present
lanes are all 0 is ignored.  Release 1.0.1 took such a write, and the next
demand for a new page then waited for good, with the write that would
enable the lanes again queued behind it (design review, NP-11).  The change
is an ECO on route-18's final database (runs/eco_lane_guard.rst): an OR4,
a NAND2 and an inverter on the `lane_enable` registers' selects, 9 nets
routed again, no start cell removed, resized or moved.  The frozen RTL and
scripts are unchanged, so `make` still rebuilds route-18 byte for byte; the
RTL, bench and model changes are the patch `eco/lane_guard.patch`, which
make applies to a copy.  The abstract is unchanged, and the timing models
of release 1.1 differ from release 1.0.1's by up to 0.88 ps, so `views/`
holds release 1.1's models and `views/release-1.0.1/` release 1.0.1's.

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
  (runs handoff-6 to handoff-8).
- No mutant was drawn on the new condition of `lane_enable`; hand-made
  faults of it were each caught by the new run (runs/eco_lane_guard.rst).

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
line, review finding or failing test that asks for it.  Release 1.1's change to
`lane_enable` is not made in `rtl/`: it is the patch in `eco/`, applied to
a copy, with the ECO on the routed layout.

## Targets and results

Figures name the commit and the run that gave them.  Route-18 is the layout
that the flow makes from commit 17883c5 on; the design, flow and constraints
have not changed since commit 0ab9257.  Signoff-7 is the whole run of `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of 54436f1 (release
1.1), which rebuilt route-18 from an empty build folder and applied the ECO
(runs/signoff_run_7.rst); every figure that the two layouts share equals
that of signoff-6, the run of release 1.0.1 (01acf48).

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass at the release bars, nothing pending; every own check passes | 54436f1, signoff-7 |
| The lane guard | a `LANE_ENABLE` write that would clear every lane is ignored | the new run `lane_errors,lane_guard` passes on the patched RTL and netlists; on the frozen RTL its three cases end at the watchdog, which names the waiting demand (page 4 line 59 tag 5b9 in the first) | 54436f1, signoff-7 and its `eco-bench-fails` |
| ECO size | a handful of cells, no re-place | frozen: 6 of 6 items (ports, pins, pin order, outline, clock tree, placement unchanged); 3 cells added, 0 removed, resized or moved, 9 nets rerouted | 54436f1, signoff-7 |
| Function | bench passes on RTL and netlists | sign-off's bench: 17 of 17 items; gatesim on the synthesized and final netlists: 24 of 24 items | 54436f1, signoff-7 |
| Coverage | 90% of lines and branches | pass (3 of 3 items): 98.9% of lines (1,475 of 1,492) and of branches (624 of 631) with the design's own bench | 54436f1, signoff-7 |
| Mutants | 85% of 30, 70% of 20 in control | pass: 27 of 30 (90.0%) and 20 of 20 with the design's own bench, as a release counts them; the reorder buffer's `ram_enable` mutant survives that bench and is caught by the read monitor, the extra bench outside a release; the two others are proved equal to the RTL at four lanes (runs/mutants_survivors.rst) | 54436f1, signoff-7; d42d00b, mut-main |
| Protocol models | no error, no deadlock | pass, five runs (3.0 M, 6.5 M, 15.3 M, 13.9 M and 22,644 states), the next-page entry included; the models do not hold `LANE_ENABLE` | 61d25d7, `make model` |
| Sustained rate per lane | at least 7.2 bytes per cycle on incompressible pages, page changes included | 7.63 (7.60 on each lane) at the design point of 64 cycles of read latency; sign-off's goals check: pass; with the input buffer's room mutant the run fails at 5.17 | 54436f1, signoff-7; 46b87c1, mut-room |
| Die area | at most 41,450 um2 | 41,263 um2 (285.12 x 144.72 um) | 54436f1, signoff-7 |
| Head fill latency | at most 8 cycles | 4 (workload and multi_demand), 5 (fill gap), 6 (same_cycle) | 54436f1, signoff-7 |
| Clock switch, RTL and netlist | no phase under 357 ps, at most 8 LCLK cycles, no request or fill lost | 357 ps, 6.64 LCLK cycles, none lost, on RTL and on the ECO's netlist (308 switches, 15 refused) | a8d7245, `tests/clock_switch` in the CI rehearsal; 54436f1, signoff-7's `clock-switch-netlist` |
| Scan shift | every chain shifts | pass: 16 chains of 1,574 and 1,575 flops, 25,197 in all, on the ECO's netlist | 54436f1, signoff-7's `scan-shift` |
| Four-state reset | no control output unknown after reset | pass on the patched RTL and on the ECO's netlist (34 ports classified) | 54436f1, signoff-7 |
| Size | about 80,000 cells | 83,738 cells at `LANES` = 4 for the patched RTL, 83,794 for the frozen RTL (sign-off's size counts 83,714, without the 24 memories) | 54436f1, synthesis and signoff-7 |
| Memories | 44 (requirements, at the planned 8 lanes) | 24 at 4 lanes | 54436f1 |
| Setup, hold, every mode and corner | no negative slack, extracted, 5% OCV | pass, 72 of 72 items: setup +9.5 ps in fast mode at SS, hold +8.3 ps at FF; alternate and shift setup +189.4 ps at SS | 54436f1, signoff-7 |
| Setup and hold after the routed repair, flow's extraction | no negative slack | setup +3.9 ps at SS, hold +12.1 ps at FF | 54436f1, signoff-7's `check-routed` |
| Fast mode after placement, ideal clocks | no negative slack | +22.6 ps (alternate mode +182.4 ps); -46.3 ps on route-17 before the placed repair | 17883c5, route-18 |
| Skew | 60 ps in fast and alternate mode | 56.8 ps at SS, 47.3 ps at FF | 54436f1, signoff-7's `check-clock-tree` |
| Insertion delay, ports through the switch | at most 380 ps | 368.5 ps (fast) and 368.2 ps (alternate) at SS | 54436f1, signoff-7's `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass (19 of 19 items) | 54436f1, signoff-7 |
| SLVT share | at most 35% of cells | 6.0% of 109,820 cells | 54436f1, signoff-7's `check-cells` |
| Outline | 2:1 at 58% | core 280.80 x 140.40 um, 58.07% | 54436f1, signoff-7's `check-cells` |
| Routing | signal M1 to M7, M8 and M9 for power, no violation | router: 0 violations after the ECO, 11 gcell edges over the reserve at global route; sign-off's routing: pass (6 of 6 items); drc: pass (3 of 3); antenna: not applicable, the kit has no antenna rules | 54436f1, signoff-7 |
| LVS | every pin on its net | pass (7 of 7 items) | 54436f1, signoff-7 |
| Equivalence | proved | sign-off's rtl against the patched RTL: pass (6 of 6), equiv against its synthesis: pass (6 of 6); the project's two-step proof of the ECO's netlist passes and finds its changed gate | 54436f1, signoff-7 and its `equiv-fails` |
| Crossings | every crossing listed | pass (10 of 10 items) | 54436f1, signoff-7 |
| Structure | no unlisted unread input or fighting driver | pass (7 of 7 items) | 54436f1, signoff-7 |
| Static IR drop | 3% per rail | pass: 2.43% on VDD (17.0 mV), 2.24% on VSS (15.7 mV) | 54436f1, signoff-7 |
| Clocks, SDC, constrained, exceptions | sign-off's audit of every port | pass: clocks 15 of 15 (port register skew 23.1 ps at SS against 35.7 in fast mode, clock slew 48.1 ps at TT), sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 | 54436f1, signoff-7 |
| Power | on the workload's activity | pass (5 of 5 items), 271.7 mW | 54436f1, signoff-7 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reports, pin order | 26 views built by `make handoff` from the ECO's layout; abstract unchanged; sign-off's rebuilt: pass (7 of 7 items); `make handoff-check`: every check passes, the models within 0.96 ps of the flat block on setup and 1.93 ps optimistic on hold; every check fails on its bad input (runs/handoff_views.rst) | 54436f1, signoff-7 and handoff-8 |
| CI | `make ci` from a clean clone, aim 30 minutes | every step passes in 2,188 s, over the 30-minute aim: the patched copy's mutants (2,184 s) run beside the frozen design's; the run shared the machine with the release run's own checks for its first 15 minutes; the rehearsal of 7ecf19b failed on a race between two ECO steps, fixed in a2a4424 | a2a4424, CI rehearsal |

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
the equivalence proof of the routed netlist against the RTL.  For release
1.1 it also makes the patched copy and runs its model tests, sign-off's
source, bench, coverage and mutant checks on it and the new bench run on
the frozen RTL, which must fail, then the ECO on the routed layout with its
router and slack checks and the equivalence proof of its netlist against
the patched RTL.  A miss fails it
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
| `make eco-source`, `make eco-bench`, `make eco-bench-fails`, `make eco-model` | release 1.1's patched copy of the sources, its bench, the new run on the frozen RTL (which must fail), and its model tests |
| `make eco-synth`, `make eco-layout`, `make eco-gds` | the patched copy's synthesis, the ECO on route-18's final database, and its merged GDS |
| `make eco-routed`, `make eco-equiv`, `make eco-own-checks` | the router and slack checks, the equivalence proof and every own check on the ECO's layout |
| `make signoff` | release 1.1: route-18 to GDS, the ECO and its views, the whole sign-off run of `signoff/kerava_pfe_lane_guard.toml` and every own check; `SIGNOFF_FLAGS=--release` applies the release bars; `make signoff-base` is release 1.0.1's run |
| `make handoff`, `make handoff-views` | the hand-off views from the ECO's layout, and the copy of the abstract and the six timing models into `views/`; `make handoff-base` and `make handoff-base-views` give release 1.0.1's, whose models go to `views/release-1.0.1/` |
| `make handoff-check`, `make handoff-check-fails` | each view of the ECO's layout read as its user reads it, and each of those checks on a bad input |
| `make picture`, `make routed-picture` | the layout pictures in `runs/` |
| `make pins` | the pin order, from the top's port list |
