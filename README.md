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
run stages 310 in every release (signoff-12 and signoff-13 at c7ac504 and
7bc8d28, signoff-9 at 8725171, signoff-7 at 54436f1 and signoff-6 at
01acf48) and on the sources of main (signoff-15 at 95dd8e6).

![Routed layout of main, the DDR5-5600 grade (trial-12)](runs/trial_12_routed.png)

| Release | Grade, MCLK | Commit | Layout | Sign-off run |
|---|---|---|---|---|
| 1.4 | DDR5-6400, 0.625 ns | 7bc8d28 | trial-8-6400, from the repaired sources | signoff-13: SIGNOFF PASS |
| 1.3 | DDR5-5600, 0.714 ns | c7ac504 | trial-9, from the repaired sources | signoff-12: SIGNOFF PASS |
| 1.2 | DDR5-6400, 0.625 ns | 8725171 | grade-5, laid out again from release 1.1's patched netlist | signoff-9: SIGNOFF PASS |
| 1.1 | DDR5-5600, 0.714 ns | 54436f1 | route-18 with the lane-guard ECO | signoff-7: SIGNOFF PASS |
| 1.0.1 | DDR5-5600, 0.714 ns | 01acf48 | route-18 | signoff-6: SIGNOFF PASS |

Main holds the sources of releases 1.3 and 1.4 with one repair, which no
release holds yet: the eight control outputs keep their reset values from
the first LCLK edge in reset until the core reset's release also while
`test_mode` is high, and the hold is off in scan shift alone, with
`test_mode` and `scan_en` both high (interface specification, Reset).  Both
grades are laid out from one netlist of these sources (commit 4029cd6) with
two changes to the flow: the routed repair keeps a 6% margin under each
slew and capacitance limit (commit e8b94e0), and each memory clock trunk
hangs on a feed buffer of its own, so that no memory's clock wire lies on a
net that registers wait on (commit dba8fb1).  The layouts are trial-12 and
trial-12-6400 (runs/repairs.rst, Trials 10 to 12), the candidates for
releases 1.5 and 1.6; `views/` and `views/ddr5-6400/` hold their timing
models.  Signoff-15, `make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`
on trial-12 from a clean clone of 95dd8e6 whose build folder was empty,
passed 29 checks and every own check and failed the record: the shift
constraints' new case analysis makes 15 timing exceptions, where
`runs/signoff.csv` held 14 (runs/signoff_run_15.rst).  Run rec12-exc
renewed that figure for the DDR5-5600 grade; the DDR5-6400 grade's port
audit figures are not renewed yet.  Neither grade's release run has given
SIGNOFF PASS, so releases 1.5 and 1.6 are not made; trial-12-6400 also
misses the insertion limit by 1.7 ps (see Open).

Releases 1.3 (DDR5-5600) and 1.4 (DDR5-6400) hold the lane guard in the
sources and the repairs made after release 1.2: each literal run and match
is checked whole at its length field, a replay behind the wrap of the
matcher's replay queue holds the lane's next page back, `req_ready` stays
low while a waiting `CLOCK_SELECT` is decoded, reset turns the clock switch
to LCLK with no runt phase, and the eight control outputs are held at their
reset values from the first LCLK edge in reset until the core reset's
release, also while the core clock is still.  Skew and insertion delay are
measured with the OCV derates.  Both grades are laid out from one netlist
of these sources (commit 86280c6), with every input buffer at its pin:
release 1.3 is trial-9 and release 1.4 is trial-8-6400 (runs/repairs.rst,
Trials 7 and 8, Trial 9), signed off by signoff-12 and signoff-13
(runs/signoff_run_12.rst); their models stand in `views/` and
`views/ddr5-6400/` at commit 7bc8d28.  In them the control outputs' hold is
off whenever `test_mode` is high.  The integration notes list what the
repairs change at the ports.

Release 1.2 is the DDR5-6400 grade of release 1.1's RTL, bench, outline,
pins and pin order, laid out again with MCLK at 0.625 ns (signoff-9,
runs/signoff_run_9.rst).  Releases 1.1 and 1.2 apply the lane guard as a
patch (`eco/lane_guard.patch`) to the sources frozen at commit 2b9aaf4,
and both rebuild at commit 1792aad, the last at which the lane-guard ECO's
makefiles in `eco/` are part of the build; their timing models stand in
`views/` and `views/ddr5-6400/` at commit 8725171.  The testbench in `tb/`
is the specification's and stays as given, so the project's bench cases
are a patch, `tests/bench.patch`, which `make bench-source` applies to a
copy that sign-off and `make bench` run.

Open:

- Trial-12-6400, the DDR5-6400 layout of main, has 381.7 ps of insertion
  delay at SS with OCV in fast mode and 381.8 ps in alternate mode, 1.7 ps over the 380 ps
  limit, behind lane 2's clock gate; its routed clock wires come out slower
  than the tree builder's estimate, and nine clock tree layouts missed the
  limit in this grade, the best by 1.7 ps (runs clk-1 to clk-9,
  `signoff/pending`, for this grade alone).  Trial-12 has 358.2 ps.
- No release run of main has given SIGNOFF PASS yet: signoff-15 failed
  the record on its count of timing exceptions alone, and the DDR5-6400
  grade's release run has not been made.  Releases 1.3 and 1.4 turn the
  control outputs' hold off whenever `test_mode` is high, so in them a
  reset under `test_mode` reaches the ports only at the core clock's edges.
- Trial-12's timing models read shift-mode setup at FF 5.23 ps better than
  the flat block, over the hand-off check's tolerance of 5 ps, with
  9.7 ns of slack; every other comparison of either grade lies within
  4.07 ps (handoff-18, `signoff/pending`).
- Release 1.3's timing models read setup on `rdreq_valid` up to 8.65 ps
  better than the flat block at FF and in shift mode, over the hand-off
  check's tolerance of 5 ps, because their output transition at the pin is
  sharper than the flat block's (handoff-15).  Hold
  agrees within 1.10 ps.  Release 1.4's models pass every hand-off check
  (handoff-14).
- Thin margins: trial-12 has setup +22.7 ps in fast mode at SS and hold
  +8.1 ps at FF at sign-off (signoff-15), trial-12-6400 +13.6 ps and
  +8.4 ps (t12-6400-se); release 1.3 has +4.5 ps and +8.6 ps, release 1.4
  +12.5 ps and +6.7 ps.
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
  toward each clock, at 65 points over the eight LCLK cycles after
  `test_mode` rises, at power-up and at a power-up with `test_mode` high,
  where the test checks the control outputs' reset values (cs-tm-2).
- In scan shift (`test_mode` and `scan_en` both high) the control outputs'
  hold is off, so a reset during shift reaches the ports only at the core
  clock's edges; the interface states this exception.
- The DDR5-6400 grade's rate at its own read latency is not measured
  (design review, GR-01).  The lanes cover 64 cycles of read latency at
  full rate, 40.0 ns at 1.6 GHz, and a memory side that keeps release
  1.1's 45.7 ns takes about 73 cycles.  The bench returns reads after 64
  cycles, and the rate measured at 72 cycles with a changed copy of it,
  7.07 bytes a cycle, lies under the 7.2 goal (`signoff/pending`).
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

The specification is in `doc/` (specification, interface, pin order, design
review, integration notes) and the run records are in `runs/`.  A miss that
is still open is listed, with its figure, in `signoff/pending`.
`views/release-1.0.1/` holds release 1.0.1's timing models.

## Targets and results

Figures name the commit and the run that gave them.  Signoff-15 is the
release run of main's DDR5-5600 layout (95dd8e6), which failed only its
record; signoff-12 and signoff-13 are the release runs of releases 1.3 and
1.4.  The figures of releases 1.1 and 1.2 stand in this table at commit
7bc8d28.

| Target | Specification | Main, DDR5-5600 (trial-12) | Main, DDR5-6400 (trial-12-6400) | Release 1.3, DDR5-5600 (trial-9) | Release 1.4, DDR5-6400 (trial-8-6400) |
| --- | --- | --- | --- | --- | --- |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 29 checks pass at the release bars, the record fails on 15 timing exceptions against 14 recorded; every own check passes (signoff-15) | no release run; slack 72 of 72 and electrical 19 of 19 pass (t12-6400-se) | SIGNOFF PASS: 30 checks pass at the release bars, nothing open; every own check passes (signoff-12) | SIGNOFF PASS: 30 checks pass at the release bars, nothing open; every own check passes (signoff-13) |
| Release 1.1 unchanged | final DEFs rebuilt byte for byte | not judged; release 1.1 rebuilds at 1792aad | not judged | not judged; release 1.1 rebuilds at 1792aad | not judged; release 1.1 rebuilds at 1792aad |
| Function | bench passes on RTL and netlists | bench 17 of 17, gatesim 24 of 24 (signoff-15) | the same RTL; gatesim not run on this layout | bench 17 of 17, gatesim 24 of 24 (signoff-12) | bench 17 of 17, gatesim 24 of 24 (signoff-13) |
| Coverage | 90% of lines and branches | 99.0% of lines and 99.1% of branches by the design's own bench (signoff-15) | the same RTL and bench (signoff-15) | 99.0% of lines and 99.1% of branches by the design's own bench (signoff-12) | 99.0% of lines and 99.1% of branches by the design's own bench (signoff-13) |
| Mutants | 85% of 30, 70% of 20 in control | 90% of 30 and 100% of 20 with the design's own bench (signoff-15) | the same RTL and bench (signoff-15) | 90% of 30 and 100% of 20 with the design's own bench (signoff-12) | 90% of 30 and 100% of 20 with the design's own bench (signoff-13) |
| Sustained rate per lane | at least 7.2 bytes a cycle | 7.63 at the bench's 64 cycles of read latency (signoff-15) | at the grade's own latency not measured (GR-01) | 7.63 at the bench's 64 cycles of read latency (signoff-12) | 7.63 at the bench's 64 cycles of read latency (signoff-13); at the grade's own latency not measured (GR-01) |
| Head fill latency | at most 8 cycles | 4, 5 and 6 (signoff-15) | the same RTL (signoff-15) | 4, 5 and 6 (signoff-12) | 4, 5 and 6 (signoff-13) |
| Die area | at most 41,450 um2, and the grade equal to release 1.1 | 41,263 um2, the abstract of releases 1.0.1 to 1.4 (signoff-15) | 41,263 um2, the same abstract (rec12-6400) | 41,263 um2, 285.12 x 144.72 um, the abstract of releases 1.0.1 to 1.2 (signoff-12) | 41,263 um2, the same abstract (signoff-13) |
| Outline, starting utilization | 58% of the same core (GR-03) | 58.08% of 280.80 x 140.40 um (signoff-15's `check-cells`) | not measured on this layout | 58.07% of 280.80 x 140.40 um (signoff-12's `check-cells`) | 58.07% of 280.80 x 140.40 um (signoff-13's `check-cells`) |
| Setup and hold, every mode and corner | no negative slack, extracted, 5% OCV | setup +22.7 ps in fast mode at SS, hold +8.1 ps at FF, 72 of 72 items (signoff-15) | setup +13.6 ps at SS, hold +8.4 ps at FF, 72 of 72 items (t12-6400-se) | setup +4.5 ps in fast mode at SS, hold +8.6 ps at FF, 72 of 72 items (signoff-12) | setup +12.5 ps in fast mode at SS, hold +6.7 ps at FF, 72 of 72 items (signoff-13) |
| Flow's routed timing | no negative slack | setup +12.4 ps at SS, hold +12.1 ps at FF (signoff-15's `check-routed`) | setup +8.1 ps at SS, hold +12.0 ps at FF (trial-12-6400, `make grade-routed`) | setup +7.0 ps at SS, hold +3.4 ps at FF (signoff-12's `check-routed`) | setup +8.5 ps at SS, hold +12.1 ps at FF (signoff-13's `check-routed`) |
| Port budgets | `req_` 320/450, `rdreq_` `rdat_` `stg_` 285/400, `fill_` 355/500 ps (GR-02) | clocks 21 of 21, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (signoff-15) | not run to its end on this layout | clocks 21 of 21, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (signoff-12) | clocks 21 of 21, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 (signoff-13) |
| Skew | 60 ps in fast and alternate mode, at SS with OCV | 42.4 ps at SS and 39.9 ps at FF with OCV (signoff-15's `check-clock-tree`) | 48.1 ps at SS and 50.2 ps at FF with OCV (clk-3) | 47.2 ps at SS and 47.8 ps at FF with OCV (signoff-12's `check-clock-tree`) | 37.3 ps at SS and 40.6 ps at FF with OCV (signoff-13's `check-clock-tree`) |
| Insertion delay through the switch | at most 380 ps, at SS with OCV | 358.2 ps (fast) and 358.4 ps (alternate) at SS with OCV (signoff-15's `check-clock-tree`) | 381.7 ps (fast) and 381.8 ps (alternate) at SS with OCV, 1.7 ps over the limit, listed pending (clk-3) | 371.4 ps (fast) and 373.4 ps (alternate) at SS with OCV (signoff-12's `check-clock-tree`) | 355.6 ps (fast) and 355.0 ps (alternate) at SS with OCV (signoff-13's `check-clock-tree`) |
| SLVT share | at most 35% of cells | 6.7% of 107,646 cells (signoff-15's `check-cells`) | not measured on this layout | 6.2% of 108,577 cells (signoff-12's `check-cells`) | 9.3% of 109,136 cells (signoff-13's `check-cells`) |
| Slew, capacitance, fanout | Liberty's and the SDC's | 19 of 19; clock slew at TT 43.8 ps (signoff-15) | 19 of 19 (t12-6400-se) | 19 of 19; clock slew at TT 52.5 ps (signoff-12) | 19 of 19; clock slew at TT 42.3 ps (signoff-13) |
| Routing, DRC, LVS, antennas | M1 to M7 signals, M8 and M9 power | router 0 violations; routing, drc and lvs pass; antenna not applicable (signoff-15) | router 0 violations; routing 6 of 6 (rec12-6400); drc and lvs not run | router 0 violations; routing, drc and lvs pass; antenna not applicable (signoff-12) | router 0 violations; routing, drc and lvs pass; antenna not applicable (signoff-13) |
| Static IR drop | 3% per rail at the workload's activity | 2.43% on VDD (17.0 mV), 2.24% on VSS (15.7 mV) (signoff-15) | not run on this layout | 2.42% on VDD (16.9 mV), 2.24% on VSS (15.7 mV) (signoff-12) | 2.64% on VDD (18.4 mV), 2.44% on VSS (17.1 mV) (signoff-13) |
| Power | on the workload's activity | 272.0 mW at 0.714 ns (signoff-15) | 305.3 mW at 0.625 ns (rec12-6400) | 272.0 mW at 0.714 ns (signoff-12) | 305.4 mW at 0.625 ns (signoff-13) |
| Clock switch, RTL and netlist | no phase under half an MCLK period, at most 8 LCLK cycles, nothing lost | 0.357 ns, 6.64 LCLK cycles, none lost, on the RTL and trial-12's netlist; 0 of 388 resets and 0 of 1 power-up with `test_mode` high miss the control outputs' reset values (signoff-15's `clock-switch-netlist`; cs-tm-2 on the RTL at both periods) | 0.313 ns, 6.38 LCLK cycles on the RTL at 0.625 ns, 0 of 388 resets missing (cs-tm-2); not run on the grade's netlist | 0.357 ns, 6.64 LCLK cycles, none lost, on the RTL and trial-9's netlist; 0 of 323 resets miss the control outputs' reset values (signoff-12's `clock-switch-netlist`) | 0.313 ns, 6.38 LCLK cycles, none lost, on the RTL at 0.625 ns and on the grade's netlist; 0 of 323 resets miss the control outputs' reset values (signoff-13's `grade-clock-switch` and `clock-switch-netlist`) |
| Scan shift, four-state reset | 16 chains; no unknown control output | 16 chains of 25,205 flops; reset passes on RTL and netlist (signoff-15) | not run on this layout | 16 chains of 25,205 flops; reset passes on RTL and netlist (signoff-12) | 16 chains of 25,205 flops; reset passes on RTL and netlist (signoff-13) |
| Equivalence | the netlist equal to release 1.1's patched RTL | sign-off's rtl and equiv pass, and the proof of the final netlist fails on its changed gate (signoff-15's `equiv-fails`) | the grade's final netlist proved equal to the RTL (ci-6be0c57, grade-equiv) | sign-off's rtl and equiv pass, and the proof of the final netlist fails on its changed gate (signoff-12's `equiv-fails`) | sign-off's rtl and equiv pass, and the proof of the final netlist fails on its changed gate (signoff-13's `equiv-fails`) |
| Crossings, structure | every crossing listed | 14 of 14, 7 of 7 (signoff-15) | not run on this layout | 14 of 14, 7 of 7 (signoff-12) | 14 of 14, 7 of 7 (signoff-13) |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, reports, pin order | 26 views; rebuilt 7 of 7 (signoff-15); models within 4.07 ps of the flat block but shift setup at FF, 5.23 ps better, over the 5 ps tolerance (handoff-18) | every hand-off check passes, models within 1.55 ps (handoff-18) | 26 views; rebuilt 7 of 7 (signoff-12); every view check and hold comparison passes, setup on `rdreq_valid` up to 8.65 ps better in the models than flat at FF and in shift mode, over the 5 ps tolerance (handoff-15) | 26 views; rebuilt 7 of 7 (signoff-13); every hand-off check passes, models within 1.41 ps on setup and up to 2.46 ps better on hold (handoff-14, on the same final DEF) |
| CI | `make ci` from a clean clone, aim 30 minutes | every one of its 14 steps passes in 1,140 s (19 minutes) on 6be0c57 from a fresh clone with an empty HOME, and both grades' final DEFs equal trial-12's and trial-12-6400's byte for byte (ci-6be0c57) | the same rehearsal (ci-6be0c57) | every one of its 14 steps passes in 939 s (16 minutes) on 7bc8d28 from a fresh clone with an empty HOME, and both grades' final DEFs equal those of releases 1.3 and 1.4 byte for byte (CI rehearsal ci-7bc8d28; later commits change only documents and records) | the same rehearsal (ci-7bc8d28) |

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
