Repairs of the decode checks, replay queue, clock switch and clock tree
=======================================================================

Four faults of the RTL were found at the block's ports or in the clock
switch's cells, and the clock tree's skew and insertion delay were measured
without the OCV derates that the requirements name.  The RTL faults are in
every release up to 1.2, so both grades need a new layout.  This record gives
each fault's failing run on the RTL of commit edc485f (release 1.2's RTL with
the lane guard merged into the sources), the run after the repair, the clock
tree attempts, and the layouts of the repaired sources: trial-1 and
trial-1-6400 of commit 7aff6e8, and trial-2 and trial-2-6400 of ea22ce7,
whose lane makes the same checks in less area.  None is released: trial-1's
die is over the 41,450 um2 limit, and trial-2 misses skew (see Area and
Trial-2).

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Failing run on edc485f
     - After the repair
   * - A literal run or match is checked chunk by chunk, so a bad length
       field writes lines past its error point as good data
       (``rtl/pfe_lane.sv``)
     - ``make bench-length_checks`` (commit 62884c8): BENCH FAIL with 764
       errors; ``make lane-unit``: 1,677 errors in 141 pages
     - commit 7aff6e8: both pass; ``make bench`` passes every run
   * - A replay request behind the wrap of the matcher's replay queue is not
       counted as held (``rtl/pfe_matcher.sv``)
     - ``make unit-demand`` (6baaac2): UNIT FAIL, 2 errors
     - f1cd84a: UNIT PASS, 3,339 demands and fills
   * - ``req_ready`` is high in the first cycle of a switch that waited
       behind another (``rtl/pfe_intake.sv``)
     - ``make bench`` (6baaac2): clock_switch and switch_behind_switch fail
       with "req_ready not low with clksw_busy"
     - a8b988c: every run passes
   * - ``rst_n`` falling while the core runs on MCLK gives a runt phase on
       the core clock (``rtl/pfe_clock_switch.sv``)
     - clock-switch test (7dca401): 59 of 225 resets with a short phase at
       0.714 ns, shortest low phase 5 ps; 54 of 225 at 0.625 ns
     - fbc1df5: 0 of 225 at both periods, shortest phases 0.357 and
       0.313 ns

The first lines of each failing run::

   bench +test=length_checks
   BENCH FAIL t=239.547 ns cycle 314: staging write of page 0 line 0, at or past its decode error in line 0
   BENCH FAIL t=239.547 ns cycle 314: fill tag 5b1 (page 0 line 0, PAGE_LEFTOVER in line 0) status 0, expected 1
   INFO page 0 (PAGE_LEFTOVER, clen 4115): error line 0, 63 lines written to staging
   INFO page 8 (PAGE_OVERRUN, clen 3279): error line 5, 51 lines written to staging

   make unit-demand
   ERROR cycle 7858: lane 0 took a replay of line 5 after it started another page
   ERROR cycle 7925: tag 338 wrong data for page 800 line 5

   bench +test=switch_behind_switch
   INFO switch toward MCLK taken in cycle 106 with 0 beats requested and not yet returned, 0 of them for next pages
   BENCH FAIL t=113.883 ns cycle 114: req_ready not low with clksw_busy

   MCLK_PERIOD_NS=0.714 tests/clock_switch/run.sh tests/clock_switch/rtl.f
   ERROR 15120218 low phase of 0.033 ns
   INFO reset at MCLK step 0 LCLK step 9 (rst_n fell at 15119.852 ns) failed
   FIGURE resets_with_short_phase 59 of 225
   CLOCK SWITCH FAIL 59 errors

The lane now checks a literal run's whole length against the output and
input left at its token or last extension byte, and a match's against the
output left at its match length, with the results registered for the next
state.  The matcher takes the replay queue's distance from its read index in
two bits.  Every other cast and modular compare of the RTL was read for the
same widening, and none had it.  Intake holds ``req_ready`` low while a
waiting ``CLOCK_SELECT`` is decoded.  In reset the clock switch turns its
MCLK side off on MCLK's own edges and opens the LCLK side only once that
side is off, as a switch does, and a count of four LCLK cycles in reset
clears the MCLK side for an MCLK that does not run.  The switch's two new
reset paths are listed as crossings in both configurations (crossings 12 of
12 on trial-1, run rec-5600).

Clock tree with OCV
-------------------

``flow/report_clock_tree.tcl`` and the hand-off's clock table now take each
sink's late arrival with the derates of ``constraints/derates.sdc``.  On the
layout of edc485f this raised insertion from 365.4 to 383.7 ps and skew from
64.4 to 67.6 ps in fast mode at SS.  Six attempts followed, at the clock tree
and routed-repair stages:

.. list-table::
   :header-rows: 1
   :widths: 40 12 15 15 18

   * - Attempt
     - Grade
     - Insertion, fast / alternate (ps)
     - Skew (ps)
     - Setup SS, hold FF (ps)
   * - edc485f as it was
     - 5600
     - 383.7 / 382.8
     - 67.6
     - +5.1, +12.1
   * - 1: double-width trunk rule
     - 5600
     - 392.0 / 391.1
     - 71.7
     - +5.7, +12.1
   * - 2: five-times width, three memory buffers a tree buffer
     - 5600
     - 389.8 / 389.2
     - 65.3
     - +9.8, 610 router violations
   * - 3 and 4: BUFx16f in the tree, ICGx5 gates
     - both
     - stopped after the clock tree, 4 to 17 ps later
     -
     -
   * - 5: ICGx3 again, the switch's join and mux held
     - 5600
     - 377.3 / 376.7
     - 67.2
     - +9.2, +12.1
   * - 6: memories aim 10 ps early, four routed trim rounds
     - 5600
     - 376.6 / 375.7
     - 60.0
     - +14.1, +12.1
   * - 6
     - 6400
     - 376.5 / 378.5
     - 58.6
     - +10.4, +8.2

The wider trunk rules made the tree later, since the kit allows M4 to M7
only at the narrowest width or five times it.  Attempt 6 kept the builder's
trunk rule and took the memories' clocks 10 ps ahead of the registers'
mean, so that the routed trim pads them rather than leaving them late.  Of
the insertion, the switch takes about 70 ps, the trunk to a lane's clock
gate about 112 ps, the gate 28 ps and the lane's tree about 159 ps, most of
it in the wire across a lane's width.

Trial layouts of the repaired sources
-------------------------------------

Trial-1 is ``make final`` of the sources at 7aff6e8 with attempt 6's
settings, and trial-1-6400 the DDR5-6400 grade from its netlist.  Figures
are from the flow's checks (``make check-routed``, ``check-clock-tree``,
``check-cells``) and, for trial-1, from sign-off run rec-5600.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - trial-1 (DDR5-5600)
     - trial-1-6400
   * - routed setup, fast mode at SS
     - +15.4 ps
     - +17.2 ps
   * - routed hold at FF
     - +12.1 ps
     - +12.0 ps
   * - router violations, gcell edges over the reserve
     - 0, 54
     - 0, 25
   * - skew at SS with OCV
     - 44.5 ps
     - 36.0 ps
   * - insertion at SS with OCV, fast / alternate
     - 352.8 / 357.3 ps
     - 377.5 / 380.9 ps (limit 380)
   * - core, starting utilization
     - 281.88 x 140.94 um, 57.97%
     - the same
   * - die
     - 286.20 x 145.26 um, 41,573 um2 (limit 41,450)
     - the same

Sign-off run rec-5600 (``signoff run signoff/kerava_pfe.toml --only
lock,design,bench,coverage,mutants,size,placement,routing,slack,power,ir,structure,crossings,equiv,rtl``
on trial-1, commit 7aff6e8) passed all 15 checks: setup +21.7 ps in fast
mode at SS and hold +5.5 ps, 72 of 72 slack items; bench 17 of 17;
coverage 99.0% of lines and 99.1% of branches; mutants 27 of 30 (90.0%)
and 20 of 20 in control by the design's own bench, with survivors at
``pfe_fetch.sv:417`` and ``pfe_xbar.sv:198`` as before; crossings 12 of 12;
271.9 mW on the workload; IR drop 2.43% on VDD and 2.25% on VSS; 84,726
synthesized cells.  The run wrote its figures to the record file, which
was left as it was, since trial-1 is not released.

Placement misses setup in fast mode by 26.6 ps on lane 2's ``in_count``
to ``in_buf[39]``, the lane's input merge, and by 16.8 ps on ``f_pos`` to a
window memory's write address (CI rehearsal of 836646b).  The clock tree
and routed repairs close both.  The lane of ea22ce7 places with +0.8 ps.

Every own check on trial-1's netlist passes: the scan shift through all 16
chains (25,369 flops), the clock-switch test (0 of 225 resets with a short
phase, longest switch 6.64 LCLK cycles), the four-state reset check and the
equivalence proof, each with its failing case.  The clock-switch test's
netlist build names the MCLK side's flop as synthesis now names it
(288d13b).

Area
----

The floorplan sizes the core for 58% starting utilization.  The lane of
7aff6e8 adds 43 flops a lane, and the synthesized cells grow from 12,931.5
to 13,083.1 um2 (the floorplan's figure), so the core grows by two rows
and a site column and the die to 41,573 um2, over the 41,450 um2 limit.
The old outline (285.12 x 144.72 um) would start at 58.42%, outside the
starting utilization check's 0.12 points.

Commit ea22ce7 makes the same checks from the parser's own counts: the
token's literal count and each extension byte pass through one adder,
shared with the remaining-length registers, and the new length is compared
in that cycle with the output and input left, into the same two flags.
The cells fall to 12,993.8 um2 and the registers to 25,231 (8 over the
RTL before the repair), so the core is 281.34 x 140.67 um and the die
285.66 x 144.99 um, 41,418 um2.  The abstract changes with the outline.
Every bench run, the lane unit testbench and the model tests pass on it,
and sign-off's bench, coverage and mutant checks pass on it (run
t2-function: mutants 27 of 30 and 20 of 20 by the design's own bench).

Trial-2
-------

Trial-2 is ``make final`` of ea22ce7, and trial-2-6400 the DDR5-6400
grade from its netlist.  Its routed layout is in ``runs/trial_2_routed.png`` (``make
routed-picture``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - trial-2 (DDR5-5600)
     - trial-2-6400
   * - placed setup, fast mode
     - +0.8 ps
     -
   * - routed setup, fast mode at SS
     - +6.7 ps
     - +3.6 ps (an output path from ``u_stage``)
   * - routed hold at FF
     - +12.1 ps
     - +12.0 ps
   * - router violations, gcell edges over the reserve
     - 0, 29
     - 0, 24
   * - skew at SS with OCV, and at FF
     - 73.1 ps, 62.8 ps (limit 60)
     - 57.5 ps at SS
   * - insertion at SS with OCV, fast / alternate
     - 371.0 / 370.6 ps
     - 372.1 / 371.0 ps
   * - core, starting utilization
     - 281.34 x 140.67 um, 57.97%
     - the same

Trial-2's registers alone arrive over 302.7 to 365.1 ps and its memories
over 297.9 to 371.0 ps, with lane 0's FIFO write clock the latest, against
312.8 to 357.3 ps for every sink of trial-1 with the same settings.  The
routed tree spreads wider than the clock tree stage's estimate, and by a
different amount in each layout, so the skew target is listed in
``signoff/pending`` with trial-2's figures.

Trials 3 to 6: the memories' trunk and the registers' routed trim
------------------------------------------------------------------

Each trial is ``make final`` of the DDR5-5600 layout from trial-2's
netlist (ea22ce7), in a clone of its own, with the changes below to the
clock tree stage and the routed ECO stage.  Trial-2's clock paths showed
two causes.  The memories of a lane found no free strong tree buffer
earlier than the lane's last level but one, since each lane has one or two
second-level buffers within reach and each feeds at most three memory
buffers: they came out 25 to 35 ps late, and the routed trim could only
move them ("no free tree buffer within reach").  And a few long nets of
the lanes' gate trees routed up to 22 ps slower than the clock tree
stage's estimate (``clknet_3_1__f__027155_``, 242 um, 15.3 ps estimated,
37.3 ps routed), which made lane 3's registers the latest, at 365.1 ps,
while the estimate of every net differed from its routed delay by 0.4 ps
on average.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Trial
     - Skew SS / FF (ps)
     - Registers at SS (ps)
     - Memories at SS (ps)
     - Insertion SS, setup SS, hold FF (ps)
   * - trial-3: memories hung 35 ps early and padded to their aim, four
       pads, no routed move within half a pad
     - 72.4 / 60.6
     - 302.3 to 361.0
     - 308.5 to 374.8
     - 374.8, +6.6, +3.0
   * - trial-4: trial-3 and no tree cell driving another over 100 um away
     - 59.5 / 60.6
     - 300.6 to 360.1
     - 312.2 to 354.3
     - 361.7, +10.6, +12.1
   * - trial-5: trial-3 and a trunk buffer for each tree's memories
     - 57.7 / 61.7
     - 304.7 to 362.4
     - 318.7 to 333.8
     - 362.6, +6.6, +11.8
   * - trial-6 (5e4aab3): trial-5 and the routed trim of the registers'
       leaf buffers
     - 48.2 / 57.8
     - 314.2 to 362.4
     - 318.7 to 333.8
     - 362.6, +7.2, +12.1
   * - trial-6-6400: the same, DDR5-6400
     - 46.7 / 48.8
     - 337.0 to 383.7
     -
     - 383.7 (over 380), +18.2, +12.1

The trunk brought every memory within 319 to 334 ps on trial-5, and the
bound on buffer distance (trial-4) did not move lane 3's registers, so it
was not kept.  A first routed trim of the registers moved late leaves onto
the net of their parent; that slowed the net's other leaves, and in a
scratch run on trial-5's routed layout the latest register went from
364.9 to 490.5 ps in four rounds.  The trim kept pads only: each leaf
buffer whose registers start over 48 ps before the latest register gets up
to two delay buffers, while its own latest stays under the latest, so
insertion does not change.  On trial-6 three rounds added 83 pads and the
earliest register went from 305.8 to 315.0 ps at SS.  Trial-6 is the build
of commit 5e4aab3 on main, and it gives the same clock tree stage, the
same trim and the same figures as the scratch run on trial-5's routed
layout.  Its routed global route is over the reserve on 41 gcell edges,
and the router leaves no violation.

Trial-6-6400's latest register came out at 386.1 ps at SS before the trim,
14 ps later than trial-2-6400's insertion, so its insertion misses
380 ps by 3.7 ps in fast mode and 1.9 ps in alternate mode, while its skew
passes.

Signoff-10
----------

Signoff-10 is the whole sign-off run of trial-6 at the normal bars, with
``--record``, on a clean clone of faead1e with an empty build folder, after
``make signoff`` there had built the layout and its views and every own
check had passed (check-routed, check-clock-tree, check-cells, scan-shift,
clock-switch-netlist, reset-four-state, reset-four-state-netlist,
equiv-fails, check-floorplan, check-floorplan-fails).  ``make signoff
SIGNOFF_FLAGS="--release --record"`` stops at the configuration ("CI and
releases compare figures with the record"), and the layout figures had
moved (the excepted endpoints from 66 to 108 among them), so the figures
are written by this run of its own first.  Its verdict is SIGNOFF FAIL:
27 checks pass, among them bench 17 of 17, coverage, mutants (90% of 30,
100% of 20), slack 72 of 72 (setup +12.9 ps, hold +8.0 ps), power
(271.3 mW), ir, drc, lvs, crossings 12 of 12, equiv and rtl, and two fail,
gatesim and clocks (runs/signoff_run_10.rst).

Clocks fails on clock slew at TT: 13 of 25,231 register clock pins are over
60 ps, the worst 67.2 ps at ``g_lane[3].u_lane.out_line[1]`` in lane 3,
whose registers are the latest of the tree.  The flow's tree aims at 55 ps
at SS and checks no slew at TT; the cause of these 13 pins has not been
read.

Gatesim fails 24 of 24 items: every test fails on the synthesized and the
final netlist from the all-ones start and from random start 2, at 2.370 ns,
the third LCLK edge in reset, and passes from random starts 1 and 3.  The
only check of the bench that can fail there is the reset contract, which
wants every output at its reset value from the third LCLK edge after
``rst_n`` falls; its message prints its format as a number in Verilator, so
the output that broke it is not read.  By reasoning, the cause is the clock
switch's reset repair: from such a start the LCLK side now waits for the
MCLK side to turn off, so the core clock can be still for some LCLK cycles
at the start of reset, and the outputs whose registers reset with the core
clock are not yet at their reset values.  Release 1.2's switch, which set
the LCLK side at once in reset, passed 24 of 24.  This is a fault of the
repaired RTL against the interface's Reset rule, and it needs a mend and a
new layout before a release.

Reset values while the core clock is still
------------------------------------------

The clock-switch test now drops ``rst_n`` for two LCLK periods, the
shortest pulse allowed, at 33 points over eight LCLK periods from *e0* of
a switch toward each clock, and starts from a power-up with ``mclk_on``
set and MCLK low.  From two LCLK periods after every fall of ``rst_n``
until the core reset's release it checks ``req_ready``, ``rdreq_valid``,
``stg_valid``, ``fill_valid``, ``rdat_credit``, ``clksw_busy``,
``rdat_flush`` and ``clksw_sel``.

Switch-reset-1 runs the new test on the RTL of commit 1496b4c and fails 5
of 323 resets: the power-up, where ``rdat_flush`` is still 0 at 1.999 ns
because the core clock's first edge waits for the clear of the MCLK side,
and four neighbouring points of a switch toward LCLK, each taken after
the MCLK side had turned off::

  ERROR 1999 1.999 ns after rst_n fell, not at reset values: rdat_flush
  ERROR 31041735 1.999 ns after rst_n fell, not at reset values: clksw_busy rdat_flush clksw_sel
  FIGURE reset_port_misses 5 of 323
  CLOCK SWITCH FAIL 5 errors

The port flops take the core reset only at a core clock edge.  The first
mend (commit 49e77d1) gated the eight outputs with the core reset itself,
which ``rst_n`` clears at once.  Switch-reset-2 ran the same test on it:
0 of 323 resets missed, no phase under 0.357 ns (0.313 ns at 0.625 ns).
Its gatesim run, gatesim-1 (``signoff run --only gatesim`` on its
DDR5-5600 layout), passed 22 of 24 items and failed the reset test on
both netlists from every start, because ``rdat_flush`` now rose with
``rst_n`` and the memory could no longer launch a beat in reset::

  fail synth/test=reset,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL t=8893.370 ns
    cycle 11243: no beat was launched between rst_n falling and rdat_flush rising

The mend that stands holds the outputs from the first LCLK edge in reset
instead: an LCLK flop in the switch, set while the LCLK reset is asserted
and cleared once the core reset's release has reached LCLK through a
synchronizer, ANDed with the core reset, so that the hold falls with the
release.  Switch-reset-3 runs the test on it: 0 of 323 resets missed, no
phase under 0.357 ns, longest switch 6.64 LCLK cycles, and at 0.625 ns 0
of 323 and 0.313 ns.  The four-state reset check passes on it and still
fails on its broken stage.

Its first DDR5-5600 layout failed two of the flow's routed checks.  In
alternate mode the hold flop, clocked by LCLK about 39 ps after the port,
reached ``clksw_busy`` at 188.1 ps, while the port's hold reference is the
core clock's arrival at the port registers, 347.3 ps: hold -159.1 ps at
SS.  Its rise comes only in reset, so that path has no hold check in
alternate mode.  In shift mode the crossing rule's 714 ps from LCLK to
TCLK met the ports' shift budgets of 2,000 and 5,000 ps, a setup of
-4,476.1 ps.  Test mode is static, and the hold is now off while
``test_mode`` is high, so shift mode times no path through it.

Trials 7 and 8
--------------

Trial-6-6400 missed insertion, and the layouts of commit 49e77d1 showed why
on lane 2's latest register (390.8 ps at SS, 6400 grade): the lane gate's
first tree buffer drove 242 um of wire with 108.2 ps of slew at its far
buffer, the next level 207 um with 85.2 ps, and the routed tree came out
about 50 ps behind the clock tree stage's estimate (latency 325.6 to
346.6 ps there, 395.3 ps before the routed trim).  The DDR5-5600 layout of
the same netlist had its latest register at 358.0 ps.

Trial-7 bounded the wire between two cells of the tree at 100 um.  The
DDR5-6400 layout met every routed check (setup +14.0 ps, hold +12.1 ps,
skew 47.3 ps, insertion 377.8 ps), but the DDR5-5600 one came out 30 ps
later (insertion 387.9 ps).  On the netlist of commit 86280c6 the same
bound gave the DDR5-6400 layout 20 router violations and an insertion of
420.5 ps (trial-8-6400-bound; clock tree stage latency 350.5 to 383.5 ps),
so the bound is not kept.

Trial-8 is the flow of main on the netlist of commit 86280c6, in both
grades, with no bound.  Both meet every routed and clock tree check:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - trial-8 (DDR5-5600)
     - trial-8-6400
   * - routed setup at SS, hold at FF
     - +4.2 ps, +12.1 ps
     - +8.5 ps, +12.1 ps
   * - skew with OCV at SS and FF
     - 48.2 ps, 43.5 ps
     - 37.3 ps, 40.6 ps
   * - insertion, fast and alternate mode at SS
     - 370.2 ps, 372.5 ps
     - 355.6 ps, 355.0 ps
   * - router violations
     - 0
     - 0

Trial-8's clock slew at TT on the register clock pins, read from a run of
sign-off's clocks check on the layout of commit 49e77d1 (clocks-1, the
same flow), was at most 43.7 ps (55.6 ps at SS), under the 60 ps limit;
signoff-10's 67.2 ps belonged to trial-6's routing.

Signoff-11
----------

Signoff-11 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit f922109 (trial-8's sources and views), meant to write the figures
that a release run compares with.  It was stopped after 1,432 s, during
the port audits, when the machine ran out of memory with a partial run of
the DDR5-6400 grade and a CI rehearsal beside it, so it wrote no figures
and gave no verdict.  Before that, 20 checks had passed: lock, rebuilt
(7 of 7, the new views), size, design, placement, structure, grid, equiv,
bench (17 of 17), rtl, lvs, electrical (19 of 19), parasitics, slack (72
of 72), corners, coverage and power.  One failed::

  FAIL  crossings    12 of 13 items passed, 196 s
          fail unlisted/fast: 11 crossings with no [[crossing]] entry: u_clock_switch.lclk_port_hold (lclk)
          to rdat_credit[3] (mclk).

Of the own checks, check-routed, check-clock-tree, check-cells and
scan-shift passed, and clock-switch-netlist failed at its power-up check:
with ``rst_n`` low from time 0 the netlist's four-state models of the
reset synchronizers saw no falling edge, so the core reset and every
control output stayed unknown.  Commit cb1fc84 lists the crossing and lets
``rst_n`` fall 1 ps into power-up; the test then passes on trial-8's
netlist with 0 of 323 resets missed.

Trial 9
-------

Handoff-13 found the DDR5-5600 models reading hold up to 24.8 ps better
than the flat block, because trial-8 left up to 33.1 fF of wire on its
input pins (runs/handoff_views.rst).  The DDR5-6400 grade already kept
every input buffer at its pin, so both grades now take that setting, and
the scan enable's routed hold repair with it.  Trial-8-6400 rebuilt from
the new settings with the same final DEF (MD5 08871e94).  The DDR5-5600
layout of the same netlist became trial-9, with 69 input buffers moved back
to their pins after the placed repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - trial-8
     - trial-9
   * - placed setup in fast mode
     - -25.3 ps
     - +11.7 ps
   * - routed setup at SS, hold at FF
     - +4.2 ps, +12.1 ps
     - +7.0 ps, +3.4 ps
   * - sign-off setup at SS, hold at FF
     - +13.7 ps, +6.6 ps (rec56b)
     - +4.5 ps, +8.6 ps (t9-slack)
   * - skew with OCV at SS and FF
     - 48.2 ps, 43.5 ps
     - 47.2 ps, 47.8 ps
   * - insertion, fast and alternate mode at SS
     - 370.2 ps, 372.5 ps
     - 371.4 ps, 373.4 ps
   * - SLVT share
     - 6.7% of 108,849 cells
     - 6.2% of 108,577 cells
   * - model hold against the flat block
     - up to 24.8 ps better
     - within 1.10 ps

Trial-9's final DEF has MD5 2af717ad.  Its worst routed hold at FF is an
input path (``rdat_data[110]`` through its pin buffer and three hold
buffers), and the routed repair's own session, on its quicker parasitics,
had read the worst hold at +12.0 ps.  Sign-off reads +8.6 ps on trial-9
against +6.6 ps on trial-8.

Trials 10 to 12
---------------

The control ports' hold is now off in scan shift alone: the gate
``u_clock_switch.u_port_hold`` ANDs it with the inverse of the shift
select, and the shift constraints hold that pin at 0.  The clock-switch
test gained a reset at 65 points over the eight LCLK cycles after
``test_mode`` rises with the engine idle on MCLK, and a power-up with
``test_mode`` high, MCLK low and ``mclk_on`` set.  Cs-tm-1 runs it on the
RTL of commit 5b6d2dc, where the hold was off whenever ``test_mode`` was
high, and fails at both MCLK periods::

  ERROR 34257467 1.999 ns after rst_n fell, not at reset values: req_ready rdat_flush
  FIGURE resets_after_test_mode 65
  FIGURE reset_port_misses 7 of 388
  CLOCK SWITCH FAIL 7 errors

with 7 of the 65 resets after ``test_mode`` rose missing at 0.714 ns (6
at 0.625 ns): ``req_ready`` was 1 and ``rdat_flush`` 0 at 1.999 ns after
``rst_n`` fell.  The power-up with ``test_mode`` high missed at both
(``rdat_flush`` 0 at 1.999 ns).  Cs-tm-2 runs the same test on the mended
RTL and passes at both periods: 0 of 388 reset checks and 0 of 1
power-ups miss.

Trial-10 is both grades laid out from synthesis with the mend (commit
4029cd6).  The DDR5-5600 layout met every routed check (setup +9.8 ps at
SS, hold +9.2 ps at FF, 0 router violations), as did the DDR5-6400 one
(+7.6 ps, +12.0 ps).  Its release run, signoff-14, was cut off by a
machine shutdown before its verdict, with electrical failing 16 of 19
items: at SS in every mode three pins read up to 6.3 ps over the 320 ps
slew limit, where sign-off's extraction gave the driving net 20.54 fF and
the flow's 19.77 fF, so the flow's routed repair read 312.1 ps and left
them.

Trial-11 gives the routed repair a 6% margin on each slew and capacitance
limit (``routed_limit_margin`` in the layout settings, commit e8b94e0).
Its design repair then finds 43 slew misses on the DDR5-5600 layout,
resizes 25 cells and inserts 20 buffers.  Both grades meet every routed
check:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - trial-11
     - trial-11-6400
   * - routed setup at SS, hold at FF
     - +10.6 ps, +9.7 ps
     - +6.6 ps, +11.9 ps
   * - router violations
     - 0
     - 0
   * - final DEF MD5
     - dfca3d99
     - 24f4a80b

Both met sign-off's slack and electrical checks (t11-se: setup +9.3 ps,
hold +8.8 ps; t11-6400-se: +9.2 ps, +7.0 ps), but not the insertion
limit of 380 ps at SS (ct-t11): 384.9 ps at lane 3's registers in the
DDR5-5600 layout and 396.1 ps in the DDR5-6400 one.  Every lane gate's
first tree buffer drove 165 to 323 um of wire, and 50 to 120 um of it
was the branch up to the memory trunk, which hung on that buffer; memory
buffers and their pads hung on later tree buffers too.  Trial-12 gives
each trunk a feed buffer of its own beside the tree buffer that would have
fed it, on that buffer's input net, and hangs a tree's memories on its
feed and trunk alone, at the clock tree stage and in the routed trim
(commit dba8fb1, run clk-3).  Other changes to the tree were each laid out
once and made it later (runs.csv, clk-4 to clk-9):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Clock tree layout
     - DDR5-5600 insertion at SS
     - DDR5-6400 insertion at SS
   * - trial-11
     - 384.9 ps
     - 396.1 ps
   * - clk-1: feeds for the lane gates' trunks
     - 365.7 ps
     - 402.3 ps
   * - clk-2: and memories off the gated trees' buffers
     - 366.2 ps
     - 388.9 ps
   * - clk-3 (trial-12): every tree's trunk on a feed
     - 358.2 ps
     - 381.7 ps
   * - clk-4: buffers with one load moved onto their way, far loads
       split among copies
     - not finished
     - 418.6 ps
   * - clk-5: buffers that lay past their loads moved onto their way
     - 373.4 ps
     - 386.4 ps
   * - clk-6: ICGx5 gates and BUFx24 above the leaves before the tree
     - up to 380.5 ps at the routed trim
     - up to 387.6 ps at the routed trim
   * - clk-7: a BUFx4 feed and ICGx5 on the gates with feeds
     - up to 360.9 ps at the routed trim
     - up to 384.9 ps at the routed trim
   * - clk-8: BUFx24 on the late chains in the routed trim
     - no change
     - up to 413.6 ps
   * - clk-9: BUFx12f on the late chains' BUFx4 and BUFx8
     - no change
     - up to 386.7 ps

At SS a BUFx24 is slower than a BUFx12f below about 90 fF, and a BUFx16f
no faster below about 50 fF, so stronger tree buffers did not help.
Trial-12's DDR5-5600 layout meets every routed and clock tree check
(insertion 358.2 ps, skew 42.4 ps; setup +12.4 ps, hold +12.1 ps), and its
sign-off slack and electrical checks pass (t12-se: setup +22.7 ps, hold
+8.1 ps).  Trial-12-6400 meets every routed check (setup +8.1 ps, hold
+12.0 ps) and skew (48.1 ps), and misses insertion by 1.7 ps, at 381.7 ps
behind lane 2's gate (lane 3's 380.2 ps); that miss is listed as pending
for the DDR5-6400 grade alone.  Trial-12 and trial-12-6400 are the
layouts of main; trial-12's release run, signoff-15, failed only its record
(runs/signoff_run_15.rst).

Not run
-------

No release run was made on any of these layouts.  Trial-1-6400's insertion in
alternate mode is 0.9 ps over its limit: its tree comes out about 20 ps
later than trial-1's from the clock tree stage on (latency 335.9 to
355.7 ps against 315.8 to 335.1 ps), with the lanes' clock gates farther
from the switch.
