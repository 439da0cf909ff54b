# KERAVA-PFE

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on the
request port.  The engine fetches the page from DRAM, decodes its LZ4 sequences
in one of its decoder lanes into a DRAM staging area, and returns the waiting
demand lines on the fill port in arrival order.  It is one flat level,
`kerava_pfe`, on ASAP7, clocked from MCLK (fast mode) at 1.4 GHz in the
DDR5-5600 grade or 1.6 GHz in the DDR5-6400 grade, or at 1.0 GHz from LCLK
(alternate mode), through an in-block glitch-free switch, with scan shift on
TCLK.  It has four decoder lanes (`LANES` = 4) and 24 memories, against the
44 of the plan's eight lanes.  A lane writes at most 8 bytes a cycle, so four
lanes stage at most 500 lines per 1,000 core cycles, and the bench's workload
run stages 310 in every release (signoff-9 at 8725171, signoff-7 at 54436f1
and signoff-6 at 01acf48).

![Routed layout, release 1.2 (the DDR5-6400 grade, run grade-5)](runs/kerava_pfe_6400_routed.png)

| Release | Grade, MCLK | Commit | Layout | Sign-off run |
|---|---|---|---|---|
| 1.2 | DDR5-6400, 0.625 ns | 8725171 | grade-5, laid out again from release 1.1's patched netlist | signoff-9: SIGNOFF PASS |
| 1.1 | DDR5-5600, 0.714 ns | 54436f1 | route-18 with the lane-guard ECO | signoff-7: SIGNOFF PASS |
| 1.0.1 | DDR5-5600, 0.714 ns | 01acf48 | route-18 | signoff-6: SIGNOFF PASS |

Release 1.2 is the DDR5-6400 grade: release 1.1's RTL, bench, outline, pins
and pin order, laid out again with MCLK at 0.625 ns, so that it takes
release 1.1's place in the parent with the same abstract
(`views/kerava_pfe.lef`).  Its release run, signoff-9, was `make signoff`
with the release bars on a clean checkout of 8725171 with an empty build
folder (runs/signoff_run_9.rst).  Releases 1.1 and 1.2 apply the lane guard
as a patch (`eco/lane_guard.patch`) to the sources frozen at commit
2b9aaf4, and both rebuild at commit 1792aad, the last at which the
lane-guard ECO's makefiles in `eco/` are part of the build.

The sources on main now hold the lane guard and the repairs that no
release has yet: each literal run and match is checked whole at its length
field, a replay behind the wrap of the matcher's replay queue holds the
lane's next page back, `req_ready` stays low while a waiting
`CLOCK_SELECT` is decoded, reset turns the clock switch to LCLK with no
runt phase, and the eight control outputs are held at their reset values
from the first LCLK edge in reset until the core reset's release, also
while the core clock is still.  Skew and insertion delay are measured with
the OCV derates.  Both grades are laid out from one netlist of these
sources (commit 86280c6), and no layout of them is released yet.  The
DDR5-5600 layout, trial-8, and the DDR5-6400 layout, trial-8-6400, pass
every routed and clock tree check of the flow (runs/repairs.rst, Trials 7
and 8).  `views/` holds trial-8's abstract and six models; release 1.1's
are kept at commit 54436f1.  The testbench in `tb/` is the specification's and
stays as given, so the project's bench cases are a patch,
`tests/bench.patch`, which `make bench-source` applies to a copy that
sign-off and `make bench` run.

Open:

- The repaired sources are not released, and no release run of them has
  been made.  Trial-8 (DDR5-5600) has setup +4.2 ps at SS and hold
  +12.1 ps at FF in the flow's routed timing, skew 48.2 ps at SS and
  43.5 ps at FF, and insertion 370.2 ps (372.5 ps in alternate mode).
  Trial-8-6400 has setup +8.5 ps and hold +12.1 ps, skew 37.3 ps and
  40.6 ps, and insertion 355.6 ps.  Trial-6's clock slew failure at TT
  (signoff-10, 67.2 ps at 13 pins) came from its routing; the same flow on
  the layout of commit 49e77d1 read at most 43.7 ps (clocks-1).
  `views/ddr5-6400/` holds trial-8-6400's models.  Signoff-11, a whole
  run of trial-8 with `--record`, was stopped by lack of memory during
  its port audits: 20 checks had passed (bench, slack 72 of 72,
  electrical, rebuilt, equiv, rtl, lvs, power and coverage among them),
  and the crossings check found the control ports' hold unlisted, which
  commit cb1fc84 lists (runs/repairs.rst, Signoff-11).  `runs/signoff.csv`
  still holds signoff-10's figures and release 1.2's.
- Fast-mode setup at the placed stage misses by 25.3 ps on lane 1's window
  write address; the later stages close it (`signoff/pending`).
- Skew and insertion of releases 1.1 and 1.2 were measured without the OCV
  derates; with them release 1.2's read about 388 and 391 ps of insertion
  and at least 62.7 ps of skew, over the 380 and 60 ps limits.
- The replay-queue fault's case is in the demand-path unit testbench only;
  the top-level bench cannot hold one lane back while another's page ends.
- The clock-switch test times a switch from the end of cycle e0, so it
  allows about one core period more than the interface's bound, which
  counts from its start.
- The clock switch cannot turn the core to LCLK while MCLK is stopped high
  with its gate open; the interface allows MCLK to stop only with the core
  on LCLK, when that gate is closed.
- The clock-switch test's 225 resets from MCLK hold `rst_n` low until the
  core runs on LCLK, up to 4.70 LCLK cycles.  Pulses of the two LCLK
  cycles that the interface allows are given at 33 points of a switch
  toward each clock and at power-up, where the test checks the control
  outputs' reset values (switch-reset-3).
- In test mode the control outputs' hold is off, so a reset under
  `test_mode` reaches the ports only at the core clock's edges.
- The DDR5-6400 grade's rate at its own read latency is not measured
  (design review, GR-01).  The lanes cover 64 cycles of read latency at
  full rate, 40.0 ns at 1.6 GHz, and a memory side that keeps release
  1.1's 45.7 ns takes about 73 cycles.  The bench returns reads after 64
  cycles, and the rate measured at 72 cycles with a changed copy of it,
  7.07 bytes a cycle, lies under the 7.2 goal (`signoff/pending`).
- Thin margins: fast-mode setup at SS is +9.7 ps at sign-off in the
  DDR5-6400 grade and +9.5 ps in release 1.1; hold at FF +7.6 ps and
  +8.3 ps; the grade's skew at SS is 59.7 ps against 60.
- The reorder buffer's `ram_enable` mutant survives the design's own bench,
  which a release counts alone; only the read monitor, an extra bench,
  catches it.  Two other mutants cannot act at four lanes and are proved
  equal to the RTL (runs/mutants_survivors.rst).  No mutant was drawn on
  release 1.1's new condition of `lane_enable`; hand-made faults of it
  were each caught (runs/eco_lane_guard.rst).
- DRC judged 87 of the die's 435 windows in each release run, and LVS
  traced metal and vias to the cells' pins without device extraction,
  since the kit has no LVS deck.
- Power, IR drop and the paths that touch the memories rest on the
  memories' typical-only views and are estimates.  Sign-off counts each
  memory at its own Liberty power (about 7.3 mW) with the specification's
  1.5 or 2.5 mW added on top, so the IR figures rest on four to six times
  the memory power that the requirements state.
- The timing models read hold up to 1.93 ps (release 1.1, handoff-8) and
  3.27 ps (DDR5-6400, handoff-11) better than the flat block.

The specification is in `doc/` (specification, interface, pin order, design
review, integration notes) and the run records are in `runs/`.  A miss that
is still open is listed, with its figure, in `signoff/pending`.  `views/`
holds the abstract and six timing models of trial-8, the DDR5-5600 layout
of the repaired sources (`make handoff-views` at f922109);
`views/ddr5-6400/` holds trial-8-6400's six models (`make
handoff-views-6400` at 1069246), and `views/release-1.0.1/` those of
release 1.0.1.  Trial-8's abstract equals that of releases 1.0.1 to 1.2;
the models of releases 1.1 and 1.2 stand in `views/` and
`views/ddr5-6400/` at commit 8725171.

## Targets and results

Figures name the commit and the run that gave them.  Signoff-9 is the whole
release run of release 1.2 (8725171); signoff-7 that of release 1.1 (54436f1,
runs/signoff_run_7.rst).  The grade's layout is the one that grade-5 made,
which signoff-9 rebuilt.  The last column is main's sources, laid out as
trial-8 and trial-8-6400 (commit 86280c6, rebuilt byte for byte at
cb1fc84), judged by partial sign-off runs (signoff-11, part-2, rec64) and
the flow's own checks; no release run of them has been made.

| Target | Specification | Release 1.2, DDR5-6400 | Release 1.1, DDR5-5600 | Main, not released: trial-8 (DDR5-5600), trial-8-6400 |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass at the release bars; every own check passes (signoff-9) | SIGNOFF PASS, 31 checks, every own check passes (signoff-7) | no whole run finished: signoff-11 (trial-8, `--record`) was stopped by lack of memory after 20 checks had passed |
| Release 1.1 unchanged | final DEFs rebuilt byte for byte | route-18 ed3ee612, ECO 6f9383e4 (signoff-9's `release-1.1-md5`) | the same (signoff-7) | not judged |
| Function | bench passes on RTL and netlists | bench 17 of 17, gatesim 24 of 24 (signoff-9) | the same (signoff-7) | bench 17 of 17 (signoff-11); gatesim 24 of 24 on trial-8-6400 (rec64) and on trial-8 (part-2) |
| Coverage | 90% of lines and branches | 98.9% of lines (1,475 of 1,492) and branches (624 of 631) (signoff-9) | the same (signoff-7) | 99.0% of lines and 99.1% of branches by the design's own bench (signoff-11) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 20 of 20 with the design's own bench (signoff-9) | the same (signoff-7) | 90% of 30 and 100% of 20 with the design's own bench (ci-cb1fc84) |
| Sustained rate per lane | at least 7.2 bytes a cycle | 7.63 at the bench's 64 cycles of read latency (signoff-9); at the grade's own latency not measured (GR-01) | 7.63 (signoff-7) | 7.63 at 64 cycles (bench-1, on the RTL of 4092118) |
| Head fill latency | at most 8 cycles | 4, 5 and 6 (signoff-9) | the same (signoff-7) | 4, 5 and 6 (bench-1) |
| Die area | at most 41,450 um2, and the grade equal to release 1.1 | 41,263 um2, 285.12 x 144.72 um (signoff-9) | 41,263 um2 (signoff-7) | 41,263 um2, 285.12 x 144.72 um, both grades (trial-8's abstract equals release 1.1's) |
| Outline, starting utilization | 58% of the same core (GR-03) | 58.10% of 280.80 x 140.40 um (signoff-9's `check-cells`) | 58.07% (signoff-7) | 58.07% of 280.80 x 140.40 um (signoff-11's `check-cells`) |
| Setup and hold, every mode and corner | no negative slack, extracted, 5% OCV | setup +9.7 ps in fast mode at SS, hold +7.6 ps at FF, 72 of 72 items (signoff-9) | +9.5 ps, +8.3 ps (signoff-7) | slack 72 of 72 on trial-8 (signoff-11) and on trial-8-6400 (rec64) |
| Flow's routed timing | no negative slack | setup +5.5 ps at SS, hold +12.1 ps at FF (grade-5; signoff-9's `check-routed`) | +3.9 ps, +12.1 ps (signoff-7) | trial-8 setup +4.2 ps at SS, hold +12.1 ps at FF; trial-8-6400 +8.5 ps, +12.1 ps |
| Port budgets | `req_` 320/450, `rdreq_` `rdat_` `stg_` 285/400, `fill_` 355/500 ps (GR-02) | clocks 15 of 15, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (signoff-9) | the same (signoff-7) | not judged: the port audits of rec64 and rec56 had not ended |
| Skew | 60 ps in fast and alternate mode, at SS with OCV | 59.7 ps at SS without the OCV derates, so at least 62.7 ps with them (signoff-9's `check-clock-tree`, which then left the derates out) | 56.8 ps without the derates (signoff-7) | with OCV: trial-8 48.2 ps at SS, 43.5 ps at FF; trial-8-6400 37.3 ps, 40.6 ps (`check-clock-tree`) |
| Insertion delay through the switch | at most 380 ps, at SS with OCV | 369.9 ps (fast) and 372.0 ps (alternate) at SS without the derates, about 388 and 391 ps with them (signoff-9's `check-clock-tree`) | 368.5 ps and 368.2 ps without the derates (signoff-7) | with OCV at SS: trial-8 370.2 ps (fast), 372.5 ps (alternate); trial-8-6400 355.6 ps, 355.0 ps |
| SLVT share | at most 35% of cells | 9.4% of 110,149 cells (signoff-9's `check-cells`) | 6.0% of 109,820 (signoff-7) | 6.7% of 108,849 cells, trial-8 (signoff-11's `check-cells`) |
| Slew, capacitance, fanout | Liberty's and the SDC's | 19 of 19 (signoff-9) | the same (signoff-7) | 19 of 19 on both (signoff-11, rec64); clock slew at TT at most 43.7 ps on the layout of 49e77d1 (clocks-1) |
| Routing, DRC, LVS, antennas | M1 to M7 signals, M8 and M9 power | router 0 violations; routing, drc and lvs pass; antenna not applicable (signoff-9) | the same (signoff-7) | router 0 violations on both; routing passes on trial-8-6400 (rec64); lvs passes on trial-8 (signoff-11); drc not run |
| Static IR drop | 3% per rail at the workload's activity | 2.64% on VDD (18.5 mV), 2.53% on VSS (17.7 mV) (signoff-9) | 2.43%, 2.24% (signoff-7) | not run |
| Power | on the workload's activity | 304.9 mW at 0.625 ns (signoff-9) | 271.7 mW (signoff-7) | power passes on both (signoff-11, rec64) |
| Clock switch, RTL and netlist | no phase under half an MCLK period, at most 8 LCLK cycles, nothing lost | 0.313 ns, 6.38 LCLK cycles, none lost, on the patched RTL and on the grade's netlist (signoff-9's `grade-clock-switch` and `clock-switch-netlist`) | 357 ps, 6.64 cycles (signoff-7) | 0.357 ns and 6.64 LCLK cycles on RTL and trial-8's netlist, 0.313 ns and 6.38 on trial-8-6400's; 0 of 323 resets miss the control outputs' reset values (switch-reset-3, `clock-switch-netlist`) |
| Scan shift, four-state reset | 16 chains; no unknown control output | 16 chains of 25,197 flops; reset passes on RTL and netlist (signoff-9) | the same (signoff-7) | 16 chains of 25,205 flops (signoff-11's `scan-shift`); reset passes on RTL and both netlists |
| Equivalence | the netlist equal to release 1.1's patched RTL | sign-off's rtl and equiv pass; the two-step proof of the grade's netlist passes and finds its changed gate (signoff-9) | the same (signoff-7) | equiv and rtl pass (signoff-11); the CI's proofs of both final netlists pass (ci-cb1fc84) |
| Crossings, structure | every crossing listed | 10 of 10, 7 of 7 (signoff-9) | the same (signoff-7) | 14 of 14 on trial-8 (part-2), structure 7 of 7 (signoff-11) |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports, pin order | 26 views; the abstract equals release 1.1's (sign-off's rebuilt, signoff-9); every hand-off check passes, models within 1.99 ps on setup and 3.27 ps optimistic on hold, and each check fails on its bad input (handoff-11, and handoff-12 in signoff-9's build) | models within 0.96 ps and 1.93 ps (handoff-8) | rebuilt 7 of 7 (signoff-11); the hand-off checks not run |
| CI | `make ci` from a clean clone, aim 30 minutes | not listed here | not listed here | every one of its 14 steps passes in 1,232 s (21 minutes) on cb1fc84 from a fresh clone with an empty HOME, with the function checks (1,111 s) as the longest step, and both grades' final DEFs equal trial-8's and trial-8-6400's byte for byte (CI rehearsal ci-cb1fc84; later commits change only documents and records) |

## Building and testing

The project needs the sign-off command `signoff`, the tools listed in
`tools/README.rst` (synthesis, layout, simulation and equivalence), OpenROAD,
Yosys, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`.  Make
`build/` a link to a folder outside the checkout before the first run.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, makes the bench's copy, runs sign-off's
source, bench, coverage and mutant checks, the clock-switch and latency
tests, the flow through placement with its slack check, the floorplan check
and its failing case, sign-off's early run on the placed layout, the flow on
through clock tree, routing, the routed repair and extraction with its
router and slack checks, the clock-tree and cell checks, the scan shift, the
clock-switch test and the four-state reset check on the routed netlist, each
own check with its failing case, and the equivalence proof of the routed
netlist against the RTL.  It also lays out the DDR5-6400 grade from the same
netlist through detailed routing, beside the DDR5-5600 flow, with its router
and slack checks and the equivalence proof of its final netlist.  A miss fails it
unless `signoff/pending` lists it.  Independent steps run side by side, up to
four at a time: the function checks and tests beside the layout, the early
run beside the clock tree and routing, and the checks of the routed layout
together.  Each step writes its log under `build/kerava_pfe/logs/ci`, which
is printed when the step fails.  The layout flow runs at a fixed eight
threads, so that a run repeats exactly.  Other targets:

| Target | What it does |
|---|---|
| `make bench-source`, `make bench` | the bench's copy (`tests/bench.patch` on the given testbench), and every run of it |
| `make unit-demand`, `make lane-unit` | the demand path's and the lane's unit testbenches |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place`, `make timing` | the flow to placement, stage by stage |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, routed repair, extraction with routed timing, merged GDS |
| `make check-clock-tree`, `make check-cells` | skew and insertion with OCV, SLVT share, outline and utilization |
| `make scan-shift`, `make clock-switch-netlist`, `make reset-four-state-netlist` | the netlist simulations |
| `make equiv`, `make equiv-fails` | the equivalence proof, and its failing case |
| `make signoff` | the DDR5-5600 layout to GDS and its views, the whole sign-off run of `signoff/kerava_pfe.toml` and every own check; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-6400` | the same for the DDR5-6400 grade, with `signoff/kerava_pfe_6400.toml` |
| `make grade-place`, `make grade-timing`, `make grade-final`, `make grade-gds` | the DDR5-6400 grade's flow in `build/kerava_pfe_6400`, from the DDR5-5600 flow's netlist with `GRADE=6400` |
| `make grade-routed`, `make grade-equiv`, `make grade-own-checks`, `make grade-clock-switch` | the router and slack checks, the equivalence proof and every own check on the grade's layout, and the clock-switch test of the RTL at 0.625 ns |
| `make handoff`, `make handoff-views`, `make handoff-check`, `make handoff-check-fails` | the DDR5-5600 layout's hand-off views, the copy of its abstract and six timing models into `views/`, and its view checks |
| `make handoff-6400`, `make handoff-views-6400`, `make handoff-check-6400`, `make handoff-check-fails-6400` | the same for the grade, whose models go to `views/ddr5-6400/` |
| `make picture`, `make routed-picture`, `make grade-picture` | the layout pictures in `runs/` |
| `make pins` | the pin order, from the top's port list |
