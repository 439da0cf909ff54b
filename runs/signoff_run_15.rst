Run signoff-15: the release run of trial-12, the DDR5-5600 layout of main
==========================================================================

Signoff-15 is ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`` on
trial-12, the DDR5-5600 layout of the sources with the control ports' hold
mended for test mode (commit 4029cd6) and the clock tree stage's memory
feeds (commit dba8fb1).  It ran on a clean clone of commit 95dd8e6 with an
empty build folder, which rebuilt the layout from synthesis (final DEF MD5
bf5275ef, equal to trial-12's).  The partial record runs rec12-exc and
rec12-6400-audit ran beside its own checks, and the CI rehearsal
ci-6be0c57 beside its port audit.

The sign-off command ended after 3,738 s with::

   SIGNOFF FAIL kerava_pfe (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record failed on one of its 25 figures::

   FAIL  record       24 of 25 items passed, 0 s
           fail exceptions: 15, recorded as 14 (within 0.02)

The shift constraints hold the control ports' hold gate's ``B`` pin at 0
(``constraints/shift.sdc``), one case analysis more than the record's run
rec56b counted.  The record's port audit figures were not renewed before
the run, since the partial record run rec12 covered size, placement,
routing, power and slack alone.

The checks, in the order they ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 11 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  crossings    14 of 14 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  bench        17 of 17 items passed, 378 s
   PASS  rtl          6 of 6 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 583 s
   PASS  electrical   19 of 19 items passed, 952 s
   PASS  parasitics   3 of 3 items passed, 960 s
   PASS  corners      14 of 14 items passed, 964 s
   PASS  slack        72 of 72 items passed, 968 s
   PASS  macros       19 of 19 items passed, 974 s
   PASS  power        5 of 5 items passed, 1349 s
   PASS  ir           2 of 2 items passed, 1740 s
   PASS  gatesim      24 of 24 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 1753 s
   PASS  routing      6 of 6 items passed, 1777 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  exceptions   3 of 3 items passed, 3734 s
   PASS  clocks       21 of 21 items passed, 3736 s
   PASS  constrained  26 of 26 items passed, 3736 s
   PASS  sdc          34 of 34 items passed, 3738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       24 of 25 items passed, 0 s

Every own check passed on trial-12, the RTL and trial-12's netlist::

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

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - signoff-15 (trial-12)
   * - setup in fast mode at SS
     - +22.7 ps, lane 3's ``out_valid`` to ``u_xbar`` ``data[11]``
   * - hold at FF, every mode
     - +8.1 ps, ``u_xbar`` ``data[481]`` to lane 3's ``assembly[3]`` (SI)
   * - static IR drop, VDD and VSS
     - 2.43% (17.0 mV) and 2.24% (15.7 mV) at lane 0's FIFO
   * - total power on the workload at 0.714 ns, fast mode at TT
     - 272.0 mW, of which the memories 206.6 mW and the clock 15.6 mW
   * - coverage, lines and branches
     - 99.0% and 99.1%
   * - mutants, all modules and control
     - 90% of 30 and 100% of 20
   * - port audit
     - clocks 21 of 21, sdc 34 of 34, constrained 26 of 26, exceptions 3 of
       3; clock slew 43.8 ps at TT (at most 60)
   * - worst slew and capacitance at SS
     - 305.5 ps (limit 320) at ``_138691_/A3``, 13.0 fF (limit 23.0)
   * - sustained rate per lane, head fill latency, die
     - 7.63 bytes per cycle, 4 cycles, 41,263 um2
   * - own checks
     - routed setup +12.4 ps and hold +12.1 ps, skew 42.4 ps at SS and
       39.9 ps at FF, insertion 358.2 ps (fast) and 358.4 ps (alternate),
       SLVT 6.7% of 107,646 cells, starting utilization 58.08%, 16 chains
       of 25,205 flops, clock switch 0.357 ns and 6.64 LCLK cycles on the
       netlist with 0 of 388 resets and 0 of 1 power-up with ``test_mode``
       high missing the control outputs' reset values

``rebuilt`` found the abstract and the six models equal to those in
``views/``.  The hand-off check is not part of ``make signoff``: on
trial-12 in main's build it first failed shift-mode setup by 134.3 ps
(handoff-17), because its flat reference lacked the new case analysis, and
with that mended reads every model within 4.07 ps of the flat block but
shift-mode setup at FF, 5.23 ps better (handoff-18).

Not run
-------

No release run was made of trial-12-6400 in this clone.  Its slack and
electrical checks pass (t12-6400-se), and its insertion delay misses the
limit by 1.7 ps (``signoff/pending``).  Neither run judged antennas (the
kit has no rules), levels or faults.
