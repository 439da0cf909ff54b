Run signoff-7: the release run of 54436f1 (release 1.1, the lane-guard ECO)
==============================================================================

Signoff-7 is ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on
a clean checkout of commit 54436f1, with an empty build folder, started at
03:51 UTC.  Commit 54436f1 holds the frozen design, flow and constraints
of release 1.0.1, the lane-guard patch in ``eco/``, the ECO stage
``flow/eco_lane_guard.tcl``, the configuration
``signoff/kerava_pfe_lane_guard.toml`` and the timing models of the ECO's
layout in ``views/``.  The run rebuilt route-18 from synthesis to GDS, and
its final DEF is equal byte for byte to route-18's (MD5 ed3ee612).  It then
made the patched copy of the sources and its synthesis, ran the ECO on
route-18's final database (DEF MD5 6f9383e4, as in run eco-1), merged its
GDS, built the 26 hand-off views of the ECO's layout with every model
check passing, and ran ``signoff run --release`` on the ECO's
configuration at ``-j 10`` with ``patience = 3``.  The hand-off checks of
run handoff-8 ran beside it while the port audit went on, and a CI
rehearsal during its last minutes and the own checks.

The sign-off command ended after 6,112 s with::

   SIGNOFF PASS kerava_pfe-lane_guard: 31 passed; not applicable: antenna, levels, faults

The checks, in the order they ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 18 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 89 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 204 s
   PASS  bench        17 of 17 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  frozen       6 of 6 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  grid         7 of 7 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 646 s
   PASS  rtl          6 of 6 items passed, 741 s
   PASS  crossings    10 of 10 items passed, 1005 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   PASS  electrical   19 of 19 items passed, 1150 s
   PASS  slack        72 of 72 items passed, 1159 s
   PASS  corners      14 of 14 items passed, 1159 s
   PASS  power        5 of 5 items passed, 1313 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  macros       19 of 19 items passed, 1591 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  routing      6 of 6 items passed, 2042 s
   PASS  mutants      2 of 2 items passed, 2134 s
   PASS  exceptions   3 of 3 items passed, 6098 s
   PASS  clocks       15 of 15 items passed, 6100 s
   PASS  constrained  26 of 26 items passed, 6100 s
   PASS  sdc          34 of 34 items passed, 6112 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

The frozen check, against route-18's final DEF, found no change to the
ports, pins, pin order, outline, clock tree or placement, and the goals
held its figures to the change::

   cells_added | 3 (at most 3)
   cells_removed | 0 (at most 0)
   cells_resized | 0 (at most 0)
   cells_moved | 0 (at most 0)
   nets_rerouted | 9 (at most 9)

``equiv`` proved the ECO's netlist equal to the synthesis of the patched
copy, and ``rtl`` to the patched RTL.  The bench and gatesim ran the new
run ``+test=lane_errors,lane_guard +seed=1`` with the other eleven.  The
record matched all 25 figures, the four port audit figures among them
(189,957 timed endpoints, 13 exceptions over 66 endpoints, 1.214 ns of
maximum delay), which had been taken from signoff-6.

Slack by mode and corner
------------------------

Every figure equals signoff-6's on route-18:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Mode, corner
     - Slack
     - Worst path
   * - fast setup, SS
     - +9.5 ps
     - ``u_matcher.replay_read[0]`` to lane 3's clock gate enable
   * - fast setup, FF
     - +201.9 ps
     - ``scan_in[13]`` to ``u_stage.stg_addr[19]`` (SI)
   * - alternate and shift setup, SS
     - +189.4 ps
     - the clock switch's ``u_sync_want_mclk.q`` to ``mclk_on``
   * - alternate and shift setup, FF
     - +259.1 ps
     - the same path
   * - hold, SS, every mode
     - +22.6 ps
     - lane 3's ``assembly[62]`` to ``u_xbar`` ``data[307]`` (SI)
   * - hold, FF, every mode
     - +8.3 ps
     - ``u_rob.line_write[270]`` to lane 1's ``held_frame[36]`` (SI)

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff-7 (the ECO on route-18)
   * - static IR drop, VDD and VSS
     - 2.43% (17.0 mV) and 2.24% (15.7 mV), both at lane 0's FIFO
   * - total power on the workload, fast mode at TT
     - 271.7 mW
   * - coverage, lines and branches
     - 98.9% (1,475 of 1,492) and 98.9% (624 of 631)
   * - mutants, all modules and control
     - 27 of 30 and 20 of 20
   * - port audit
     - skew at the port registers 23.1 ps at SS in fast mode (at most
       35.7, 0 of 1,813 over), clock slew 48.1 ps at TT (at most 60, 0 of
       25,219 pins over)
   * - worst slew and capacitance
     - 312.5 ps (limit 320) and 10.9 fF (limit 23.0)
   * - sustained rate per lane, head fill latency, die
     - 7.63 bytes per cycle, 4 cycles, 41,263 um2

The survivors are those of release 1.0.1: the reorder buffer's
``ram_enable`` mutant (``pfe_rob.sv:228``), which only the read monitor,
an extra bench outside a release, catches, and ``pfe_fetch.sv:417`` and
``pfe_xbar.sv:198``, which are proved equal to the RTL at four lanes
(runs/mutants_survivors.rst).  No mutant was drawn on the new condition of
``lane_enable``.  DRC judged 87 of the die's 435 windows, and 71,845
markers in 16 rules that stock blocks break too were not judged.  LVS
traced metal and vias to the cells' pins, since the kit has no LVS deck.
Power, IR drop and the paths that touch the memories rest on their
typical-only views and are estimates.

Own checks
----------

``make signoff`` then ran ``make eco-own-checks``: the project's own
checks on the ECO's layout and the patched RTL, and the new bench run on
the frozen RTL.  Each passed::

   pass check-routed
   pass check-clock-tree
   pass check-cells
   pass scan-shift
   pass clock-switch-netlist
   pass reset-four-state
   pass reset-four-state-netlist
   pass equiv-fails
   pass eco-bench-fails

The figures are those of run eco-own-1: skew 56.8 ps at SS and 47.3 ps at
FF, insertion 368.5 and 368.2 ps, SLVT 6.0% of 109,820 cells, routed setup
+3.9 ps at SS and hold +12.1 ps at FF with 0 router violations, 16 scan
chains of 25,197 flops, 308 clock switches and 15 refused with the
shortest phase 357 ps and the longest switch 6.64 LCLK cycles, 34 ports
classified by the four-state reset check on the patched RTL and on the
ECO's netlist, and both equivalence steps proved with the changed gate
found.  On the frozen RTL the three lane-guard cases ended at the watchdog
that names the demand behind the write of 0.

``make signoff`` ended at 06:03 UTC with exit status 0, 2 h 12 min after
it started.  The layout picture in ``runs/kerava_pfe_lane_guard_routed.png``
was drawn from the ECO's DEF of run eco-1, which this run rebuilt
unchanged.
