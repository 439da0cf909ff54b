Run signoff-9: the release run of 8725171 (release 1.2, the DDR5-6400 grade)
=============================================================================

Signoff-9 is ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on
a clean checkout of commit 8725171, with an empty build folder, started at
17:11 UTC.  Commit 8725171 holds release 1.1's frozen design, flow and
lane-guard patch, the grade's constraints (``constraints/grade.sdc``) and
settings (``flow/grade_6400.tcl``), the configuration
``signoff/kerava_pfe_6400.toml``, the grade's six timing models in
``views/ddr5-6400/`` and its record rows in ``runs/signoff.csv``.  The run
rebuilt route-18 and the lane-guard ECO from synthesis and checked their
final DEFs (``make release-1.1-md5``)::

   build/kerava_pfe/6_final.def: OK                (ed3ee61200f57a5efd9122a1ac9d8f7a)
   build/kerava_pfe_lane_guard/6_final.def: OK     (6f9383e497f3550df33a67669195d1b4)

It then laid the grade out from the patched copy's synthesized netlist to
GDS (final DEF MD5 0d2d2cbe, equal to run grade-5's), built its 26
hand-off views with every model check passing, and ran ``signoff run
--release`` on the grade's configuration at ``-j 10`` with ``patience =
3``.  A CI rehearsal shared the machine with its port audit.  The sign-off
command ended after 5,093 s with::

   SIGNOFF PASS kerava_pfe_6400: 30 passed; not applicable: frozen, antenna, levels, faults

The checks, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 165 s
   PASS  crossings    10 of 10 items passed, 198 s
   PASS  bench        17 of 17 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  rtl          6 of 6 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  parasitics   3 of 3 items passed, 984 s
   PASS  electrical   19 of 19 items passed, 985 s
   PASS  macros       19 of 19 items passed, 986 s
   PASS  slack        72 of 72 items passed, 990 s
   PASS  corners      14 of 14 items passed, 990 s
   PASS  power        5 of 5 items passed, 1106 s
   PASS  ir           2 of 2 items passed, 1487 s
   PASS  gatesim      24 of 24 items passed, 1499 s
   PASS  routing      6 of 6 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  mutants      2 of 2 items passed, 1646 s
   PASS  exceptions   3 of 3 items passed, 5089 s
   PASS  clocks       15 of 15 items passed, 5090 s
   PASS  constrained  26 of 26 items passed, 5091 s
   PASS  sdc          34 of 34 items passed, 5093 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s

Every own check passed on the grade's layout, the patched RTL and the
grade's netlist::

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

``rebuilt`` found the grade's abstract equal to ``views/kerava_pfe.lef``,
release 1.1's, and its six models equal to those in ``views/ddr5-6400/``.
The record matched all 25 figures.  Those of size, placement, routing,
slack, power and IR drop had been taken from run g5-record on grade-5's
layout, the others from signoff-8 on grade-1's.

Slack by mode and corner
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mode, corner
     - Before
     - Signoff-9
     - Worst path in signoff-9
   * - fast setup, SS
     - -76.8 ps
     - +9.7 ps
     - lane 0's ``fifo_write_ptr[0]`` to ``fifo_write_ptr[4]``
   * - fast setup, FF
     - +123.0 ps
     - +147.0 ps
     - ``req_data[57]`` to ``u_intake.request_data[57]``
   * - alternate and shift setup, SS
     - +147.7 ps
     - +149.4 ps
     - the clock switch's ``u_sync_want_mclk.q`` to ``mclk_on``
   * - alternate and shift setup, FF
     - +217.3 ps
     - +217.9 ps
     - the same path
   * - hold, SS, every mode
     - +22.6 ps
     - +24.3 ps
     - lane 0's ``frame[15]`` to lane 1's ``held_frame[15]`` (SI)
   * - hold, FF, every mode
     - +8.3 ps
     - +7.6 ps
     - ``u_xbar.row_frame[11]`` to ``u_xbar`` ``frame[10]`` (SI)

"Before" is release 1.1's layout timed with the grade's configuration (run
before-6400), where 1,705 of 53,728 endpoints missed setup in fast mode at
SS and 11 ``stg_`` outputs their budget (-33.8 ps at worst); in
signoff-9 the worst ``stg_`` output keeps +42.5 ps.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff-9 (the DDR5-6400 grade)
   * - static IR drop, VDD and VSS
     - 2.64% (18.5 mV) at lane 0's FIFO and 2.53% (17.7 mV)
   * - total power on the workload at 0.625 ns, fast mode at TT
     - 304.9 mW, of which the memories 229.8 mW
   * - coverage, lines and branches
     - 98.9% (1,475 of 1,492) and 98.9% (624 of 631)
   * - mutants, all modules and control
     - 27 of 30 and 20 of 20
   * - port audit
     - skew at the port registers 22.0 ps at SS in fast mode (at most
       31.25, 0 of 1,816 over), clock slew 47.5 ps at TT (at most 60)
   * - worst slew and capacitance
     - 308 ps (limit 320) and 19.8 fF (limit 23.0)
   * - sustained rate per lane, head fill latency, die
     - 7.63 bytes per cycle at the bench's 64 cycles, 4 cycles, 41,263 um2
   * - own checks
     - skew 59.7 ps at SS and 54.7 ps at FF, insertion 369.9 ps (fast) and
       372.0 ps (alternate), SLVT 9.4% of 110,149 cells, starting
       utilization 58.10%, 16 chains of 25,197 flops, clock switch 0.313 ns
       and 6.38 LCLK cycles on the netlist

The survivors of the mutant draw are those of release 1.1.  The rate at
the grade's own read latency is not measured (design review, GR-01).
