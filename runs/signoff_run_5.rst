Run signoff-5: the release run of ad12cbb (route-18)
=====================================================

Signoff-5 is ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on
a clean checkout of commit ad12cbb, with an empty build folder, started at
17:41 UTC.  Commit ad12cbb holds the design, flow, constraints and
sign-off configuration of commit 0ab9257 (signoff-4), the four port audit
figures added to ``runs/signoff.csv`` in commit 1a6a0ad, the floorplan
check's scan chain trace of commit 46b87c1, and records.  The run rebuilt
route-18 from synthesis to GDS: the final DEF is equal byte for byte to
that of runs route-18 and signoff-4 (MD5 ed3ee612), with 11 gcell edges
over the reserve at global route and 0 router violations.  It built the 26
hand-off views with every model check passing, and ran ``signoff run
--release`` at ``-j 10`` with ``patience = 3``, so the release bars
applied: nothing may be pending, and the extra bench does not count for
mutants or coverage.  No other run shared the machine with it.

The sign-off command ended after 7,795 s with::

   SIGNOFF PASS kerava_pfe: 30 passed; not applicable: frozen, antenna, levels, faults

The checks, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 24 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 115 s
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  bench        17 of 17 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  crossings    10 of 10 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 747 s
   PASS  rtl          6 of 6 items passed, 867 s
   PASS  parasitics   3 of 3 items passed, 1716 s
   PASS  electrical   19 of 19 items passed, 1716 s
   PASS  slack        72 of 72 items passed, 1732 s
   PASS  corners      14 of 14 items passed, 1733 s
   PASS  power        5 of 5 items passed, 2240 s
   PASS  gatesim      24 of 24 items passed, 2326 s
   PASS  routing      6 of 6 items passed, 2376 s
   PASS  macros       19 of 19 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 2584 s
   PASS  ir           2 of 2 items passed, 2667 s
   PASS  mutants      2 of 2 items passed, 2715 s
   PASS  exceptions   3 of 3 items passed, 7787 s
   PASS  constrained  26 of 26 items passed, 7790 s
   PASS  clocks       15 of 15 items passed, 7790 s
   PASS  sdc          34 of 34 items passed, 7795 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

The record check compared all 25 figures of ``runs/signoff.csv`` with the
run, the four port audit figures of commit 1a6a0ad among them, and every
one matched.  The figures of signoff-5 are those of signoff-4 throughout,
as the layout is the same.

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
     - signoff-5 (route-18)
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
     - signoff-5 (route-18)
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

``make signoff`` ended at 20:10 UTC with exit status 0.  The layout
picture in ``runs/kerava_pfe_routed.png`` was drawn from route-18, whose
final DEF this run rebuilt unchanged.
