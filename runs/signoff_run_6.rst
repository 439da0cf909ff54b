Run signoff-6: the release run of 01acf48 (release 1.0.1, route-18)
=====================================================================

Signoff-6 is ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on
a clean checkout of commit 01acf48, with an empty build folder, started at
21:45 UTC.  Commit 01acf48 holds the design, flow, constraints and
sign-off configuration of release 1.0 (commit ad12cbb, signoff-5), the
timing models of commit 4a338a0, whose output pins have a capacitance of
0, the hand-off checks of commits 8f1f3f9 and fdc1848, and records.  It is
the first whole run to judge those models.  The run rebuilt route-18 from
synthesis to GDS: the final DEF is equal byte for byte to that of runs
route-18, signoff-4 and signoff-5 (MD5 ed3ee612).  It built the 26
hand-off views with every model check passing, and ran ``signoff run
--release`` at ``-j 10`` with ``patience = 3``, so the release bars
applied: nothing may be pending, and the extra bench does not count for
mutants or coverage.  The hand-off checks of run handoff-7 ran beside it
on four threads while the port audit ran, and nothing else shared the
machine.

The sign-off command ended after 6,082 s with::

   SIGNOFF PASS kerava_pfe: 30 passed; not applicable: frozen, antenna, levels, faults

The checks, in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 20 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 85 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  bench        17 of 17 items passed, 203 s
   PASS  crossings    10 of 10 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  rtl          6 of 6 items passed, 759 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  parasitics   3 of 3 items passed, 1349 s
   PASS  electrical   19 of 19 items passed, 1349 s
   PASS  slack        72 of 72 items passed, 1361 s
   PASS  corners      14 of 14 items passed, 1361 s
   PASS  power        5 of 5 items passed, 1768 s
   PASS  macros       19 of 19 items passed, 1868 s
   PASS  gatesim      24 of 24 items passed, 2142 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  ir           2 of 2 items passed, 2273 s
   PASS  routing      6 of 6 items passed, 2307 s
   PASS  mutants      2 of 2 items passed, 2335 s
   PASS  exceptions   3 of 3 items passed, 6077 s
   PASS  constrained  26 of 26 items passed, 6078 s
   PASS  clocks       15 of 15 items passed, 6079 s
   PASS  sdc          34 of 34 items passed, 6082 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

The record check compared all 25 figures of ``runs/signoff.csv`` with the
run, and every one matched.  The ``rebuilt`` check compared the committed
LEF abstract and six timing models with those the run had just built, and
all 7 matched.  Every figure of signoff-6 equals that of signoff-5, as the
layout is the same; the run took 1,713 s less, mostly in the port audit.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Mode
     - Corner
     - Slack (ps)
     - Path
   * - fast, setup
     - SS
     - +9.5
     - ``u_matcher.replay_read[0]`` to lane 3's clock gate enable
   * - fast, setup
     - FF
     - +202.6
     - ``scan_in[13]`` to ``u_stage.stg_addr[19]`` (SI)
   * - alternate and shift, setup
     - SS
     - +189.4
     - the switch's ``u_sync_want_mclk.q`` to ``mclk_on``
   * - alternate and shift, setup
     - FF
     - +259.1
     - the switch's ``u_sync_want_mclk.q`` to ``mclk_on``
   * - every mode, hold
     - SS
     - +22.6
     - lane 3's ``assembly[62]`` to a crossbar data flop (SI)
   * - every mode, hold
     - FF
     - +8.3
     - ``u_rob.line_write[270]`` to lane 1's ``held_frame[36]`` (SI)

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff-6 (route-18)
   * - static IR drop, VDD and VSS
     - 2.43% (17.0 mV) and 2.24% (15.7 mV), both at lane 0's FIFO
   * - total power on the workload, fast mode at TT
     - 271.7 mW, of which the memories 206.6 mW
   * - coverage, lines and branches
     - 98.9% (1,475 of 1,492) and 98.9% (624 of 631)
   * - mutants, all modules and control
     - 27 of 30 and 20 of 20
   * - port audit
     - skew at the port registers 23.1 ps at SS in fast mode (at most
       35.7, 0 of 1,813 over), clock slew 48.1 ps at TT (at most 60, 0 of
       25,219 pins over), 189,957 timed endpoints, 13 exceptions over 66
       endpoints
   * - worst slew and capacitance
     - 312.5 ps (limit 320) and 10.9 fF (limit 23.0)
   * - sustained rate per lane, head fill latency, die
     - 7.63 bytes per cycle, 4 cycles, 41,263 um2

At a release the extra bench does not count, so the reorder buffer's
``ram_enable`` mutant (``pfe_rob.sv:228``) survives beside the two that are
proved equal to the RTL at four lanes (``pfe_fetch.sv:417`` and
``pfe_xbar.sv:198``); runs/mutants_survivors.rst gives the reason for each.
DRC judged 87 of the die's 435 windows, and 71,845 markers in 16 rules
that stock blocks break too were not judged.  LVS traced metal and vias to
the cells' pins, since the kit has no LVS deck.  Power, IR drop and the
paths that touch the memories rest on their typical-only views and are
estimates.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command,
all on route-18, and each passed::

   pass check-routed
   pass check-clock-tree
   pass check-cells
   pass scan-shift
   pass clock-switch-netlist
   pass reset-four-state
   pass reset-four-state-netlist
   pass equiv-fails

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Own check
     - signoff-6 (route-18)
   * - skew at SS / FF, fast and alternate mode
     - 56.8 / 47.3 ps (limit 60)
   * - insertion at SS, fast / alternate
     - 368.5 / 368.2 ps (limit 380), at lane 0's FIFO read clock
   * - SLVT share
     - 6.0% of 109,817 cells (limit 35%)
   * - outline
     - core 280.800 x 140.400 um, 2:1, 58.07%
   * - routed slack, flow's extraction
     - setup +3.9 ps at SS, hold +12.1 ps at FF, 0 router violations
   * - scan shift
     - 16 chains, 25,197 flops, 3,278 shift cycles, every chain compared
   * - clock switch on the routed netlist
     - 308 switches and 15 refused, shortest phase 357 ps, longest
       switch 6.64 LCLK cycles
   * - four-state reset, RTL and routed netlist
     - pass, 34 ports classified
   * - equivalence, routed netlist against the RTL
     - equivalent in both steps; the changed gate is found (not
       equivalent, as the failing case expects)

``make signoff`` ended at 23:42 UTC with exit status 0.  The layout
picture in ``runs/kerava_pfe_routed.png`` was drawn from route-18, whose
final DEF this run rebuilt unchanged.
