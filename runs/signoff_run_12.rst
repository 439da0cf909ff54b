Runs signoff-12 and signoff-13: the release runs of releases 1.3 and 1.4
=========================================================================

Signoff-12 is ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release``
for release 1.3, the DDR5-5600 grade, on a clean clone of main.  The
clone was taken at commit d45a670 with an empty build folder, the layouts
of both grades were rebuilt there from synthesis (final DEF MD5s 2af717ad
for trial-9 and 08871e94 for trial-8-6400, equal to those of the trial
builds), and the clone was brought to commit c7ac504, which adds only
trial-9's record rows, before the run started at 01:49 UTC.  No other
sign-off ran beside it.  Signoff-13 is ``make signoff-6400
SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` for release 1.4 in the same
clone, brought to commit 7bc8d28 (the grade's record rows), started when
signoff-12's sign-off command had ended.

Signoff-12
----------

The sign-off command ended after 3,634 s with::

   SIGNOFF PASS kerava_pfe: 30 passed; not applicable: frozen, antenna, levels, faults

The checks, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    14 of 14 items passed, 155 s
   PASS  bench        17 of 17 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 275 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  rtl          6 of 6 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 794 s
   PASS  electrical   19 of 19 items passed, 795 s
   PASS  slack        72 of 72 items passed, 804 s
   PASS  corners      14 of 14 items passed, 804 s
   PASS  power        5 of 5 items passed, 1050 s
   PASS  macros       19 of 19 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 1497 s
   PASS  gatesim      24 of 24 items passed, 1505 s
   PASS  routing      6 of 6 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 1689 s
   PASS  exceptions   3 of 3 items passed, 3631 s
   PASS  clocks       21 of 21 items passed, 3632 s
   PASS  constrained  26 of 26 items passed, 3632 s
   PASS  sdc          34 of 34 items passed, 3634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

Every own check passed on trial-9, the RTL and trial-9's netlist::

   pass check-routed
   pass check-clock-tree
   pass check-cells
   pass scan-shift
   pass clock-switch-netlist
   pass reset-four-state
   pass reset-four-state-netlist
   pass equiv-fails
   pass check-floorplan
   pass check-floorplan-fails

``rebuilt`` found the abstract and the six models equal to those in
``views/``.  The record matched all 25 figures: those of size, placement,
routing, slack and power from run rec56c on trial-9, the port audit's from
rec56b on trial-8, whose netlist and constraints are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - signoff-12 (release 1.3, trial-9)
   * - setup in fast mode at SS
     - +4.5 ps, ``u_rob.head_lane[2]`` to ``u_xbar`` ``data[52]``
   * - hold at FF, every mode
     - +8.6 ps, lane 2's ``window_q[159]`` to lane 1's
       ``s_byte_source[73]`` (SI)
   * - static IR drop, VDD and VSS
     - 2.42% (16.9 mV) and 2.24% (15.7 mV) at lane 0's FIFO
   * - total power on the workload at 0.714 ns, fast mode at TT
     - 272.0 mW, of which the memories 206.6 mW
   * - coverage, lines and branches
     - 99.0% and 99.1%
   * - mutants, all modules and control
     - 90% of 30 and 100% of 20; the survivors are those of release 1.1
       (``arrival_lane``, ``quad_line`` and ``ram_enable``)
   * - port audit
     - skew at the port registers 14.4 ps at SS in fast mode (at most
       35.7, 0 of 1,813 over), clock slew 52.5 ps at TT (at most 60)
   * - worst slew and capacitance
     - 314 ps (limit 320) at lane 3's landing gate enable, 15.1 fF (limit
       23.0)
   * - sustained rate per lane, head fill latency, die
     - 7.63 bytes per cycle, 4 cycles, 41,263 um2
   * - own checks
     - routed setup +7.0 ps and hold +3.4 ps, skew 47.2 ps at SS and
       47.8 ps at FF, insertion 371.4 ps (fast) and 373.4 ps (alternate),
       SLVT 6.2% of 108,577 cells, starting utilization 58.07%, 16 chains of
       25,205 flops, clock switch 0.357 ns and 6.64 LCLK cycles on the
       netlist

The hand-off check is not part of ``make signoff``.  On trial-9 it passes
every view check and every hold comparison, and reads setup up to 8.65 ps
better in the models than in the flat block at FF and in shift mode
(handoff-15, runs/handoff_views.rst).  DRC judged 87 of the die's 435
windows, and 70,759 markers of 16 rules that stock blocks break too were
not judged.

Signoff-13
----------

Signoff-13 started at 02:50 UTC, as signoff-12's own checks began.  Its
``make signoff-6400`` found trial-8-6400 and its views up to date, and the
sign-off command ended after 4,031 s with::

   SIGNOFF PASS kerava_pfe_6400: 30 passed; not applicable: frozen, antenna, levels, faults

The checks, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  crossings    14 of 14 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  bench        17 of 17 items passed, 439 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 649 s
   PASS  parasitics   3 of 3 items passed, 744 s
   PASS  electrical   19 of 19 items passed, 744 s
   PASS  corners      14 of 14 items passed, 748 s
   PASS  slack        72 of 72 items passed, 750 s
   PASS  macros       19 of 19 items passed, 969 s
   PASS  power        5 of 5 items passed, 1068 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  gatesim      24 of 24 items passed, 1494 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  routing      6 of 6 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  exceptions   3 of 3 items passed, 4027 s
   PASS  clocks       21 of 21 items passed, 4029 s
   PASS  constrained  26 of 26 items passed, 4029 s
   PASS  sdc          34 of 34 items passed, 4031 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

Every own check passed on trial-8-6400, the RTL and the grade's netlist::

   pass check-routed
   pass check-clock-tree
   pass check-cells
   pass scan-shift
   pass clock-switch-netlist
   pass reset-four-state
   pass reset-four-state-netlist
   pass equiv-fails
   pass check-floorplan
   pass check-floorplan-fails
   pass grade-clock-switch

``rebuilt`` found the abstract equal to ``views/kerava_pfe.lef`` and the
six models equal to those in ``views/ddr5-6400/``.  The record matched all
25 figures, all from run rec64b on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - signoff-13 (release 1.4, trial-8-6400)
   * - setup in fast mode at SS
     - +12.5 ps, lane 1's ``f_data[63]`` to ``f_data[15]``
   * - hold at FF
     - +6.7 ps, ``u_rob.line_write[506]`` to a reorder memory's write data
   * - static IR drop, VDD and VSS
     - 2.64% (18.4 mV) and 2.44% (17.1 mV) at lane 0's FIFO
   * - total power on the workload at 0.625 ns, fast mode at TT
     - 305.4 mW, of which the memories 229.8 mW
   * - coverage, lines and branches
     - 99.0% and 99.1%
   * - mutants, all modules and control
     - 90% of 30 and 100% of 20, the same survivors as signoff-12
   * - port audit
     - skew at the port registers 12.9 ps at SS in fast mode (at most
       31.25, 0 of 1,813 over), clock slew 42.3 ps at TT (at most 60)
   * - worst slew and capacitance
     - 315 ps (limit 320) and 20.1 fF (limit 23.0)
   * - sustained rate per lane, head fill latency, die
     - 7.63 bytes per cycle at the bench's 64 cycles, 4 cycles, 41,263 um2
   * - own checks
     - routed setup +8.5 ps and hold +12.1 ps, skew 37.3 ps at SS and
       40.6 ps at FF, insertion 355.6 ps (fast) and 355.0 ps (alternate),
       SLVT 9.3% of 109,136 cells, starting utilization 58.07%, 16 chains of
       25,205 flops, clock switch 0.313 ns and 6.38 LCLK cycles on the RTL
       and on the netlist

The hand-off check was not run in this build.  On the same final DEF and
views (handoff-14) every check passes.  The rate at the grade's own read
latency is not measured (design review, GR-01).

Not run
-------

Neither run judged antennas (the kit has no rules) or the levels and
faults checks, which have nothing to judge here.  Release 1.1 is not
rebuilt on these commits.
