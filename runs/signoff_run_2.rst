Run signoff-2: make signoff on a clean checkout of release 1.0
================================================================

Signoff-2 is ``make signoff`` on a clean checkout of commit 1badaf0 (the
release 1.0 commit), with an empty build folder, started at 08:02 UTC.  It
rebuilt the layout from synthesis to GDS, route-16 exactly (the same
floorplan line, 25 gcell edges over the reserve at global route, 0 router
violations, setup +12.43 ps and hold +3.17 ps on the flow's reports), built
the hand-off views, and ran ``signoff run`` at ``-j 6`` with ``patience = 3``.

The run was stopped at 09:57 UTC, before it ended, because the time for
the work ran out.  These checks had ended, all passing::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  placement    4 of 4 items passed, 131 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  grid         7 of 7 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  crossings    10 of 10 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 1034 s
   PASS  lvs          7 of 7 items passed, 1128 s
   PASS  coverage     3 of 3 items passed, 2158 s
   PASS  bench        17 of 17 items passed, 2159 s
   PASS  parasitics   3 of 3 items passed, 2481 s
   PASS  electrical   19 of 19 items passed, 2482 s
   PASS  slack        72 of 72 items passed, 2495 s
   PASS  corners      14 of 14 items passed, 2495 s
   PASS  macros       19 of 19 items passed, 2614 s
   PASS  power        5 of 5 items passed, 2671 s
   PASS  ir           2 of 2 items passed, 3158 s
   PASS  routing      6 of 6 items passed, 4283 s
   PASS  gatesim      24 of 24 items passed, 4657 s
   PASS  drc          3 of 3 items passed, 5019 s
   PASS  mutants      2 of 2 items passed, 5268 s

Not judged, because the run was still at work on them when it was stopped:
``frozen``, ``antenna``, ``levels``, ``goals``, ``faults``, ``record``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``.  The port audit behind
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` searches from each
of the 1,840 ports twice in each mode; with the machine shared it had
finished the first pass in fast mode (1,840 ports) after 58 minutes and was
at port 1,230 of it in alternate mode, against 85 minutes for both passes in
run audit-1.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff-2 (route-16)
   * - worst setup, fast mode at SS
     - +19.3 ps
   * - worst setup, alternate and shift at SS
     - +188.2 ps
   * - worst hold, every mode at FF
     - +2.3 ps
   * - worst hold, every mode at SS
     - +15.9 ps
   * - static IR drop, VDD and VSS
     - 2.44% and 2.25% (17.1 mV and 15.8 mV)
   * - total power seen by the IR analysis
     - 274 mW

Hold at FF (+2.3 ps) is the thinnest margin.  Route-17, which ``make ci``
now rebuilds, adds a hold repair at the fast corner alone (run eco-h7-2):
sign-off's slack there is 72 of 72 items with +17.0 ps of setup and
+6.8 ps of hold, electrical and power pass, and IR drop is 2.44% on VDD
and 2.25% on VSS (``--only slack,electrical,power,ir``, commit e3324c2).

The project's own checks of ``make signoff`` run after the sign-off
command, so they did not run in signoff-2.  They ran on route-16 in the
working checkout instead (same layout): the clock-tree check failed on skew
at SS (61.4 ps against 60, then listed as pending), and check-routed,
check-cells, scan-shift, clock-switch-netlist, reset-four-state on RTL and
netlist and equiv-fails passed.

Mutants
-------

Six of the 50 mutants drawn survived, and the check passed.  Each needs a
better test, which is open.  The reasons below come from reading the RTL,
not from a run:

- ``pfe_fetch.sv`` line 417, bit 2 of the arriving beat's lane stuck at 0:
  with four lanes only a tag outside the interface sets that bit;
- ``pfe_xbar.sv`` line 198, bit 2 of the head line inverted in the quad's
  head match: the head loses its priority at that merge only, which slows
  the head line without changing any port's outcome in the runs;
- ``pfe_fetch.sv`` line 297, the credit term inverted in the count of
  unreturned beats, which only delays the lane's release;
- ``pfe_rob.sv`` line 228, ``ram_enable`` held at 1 after its clear: the
  read monitor of ``make bench`` catches it, but sign-off's bench may not
  reach inside the design;
- ``pfe_lane.sv`` lines 1274 and 80 (lane 2), the lane's quiet and wake
  terms for its clock gate: a lane that gates its clock late or wakes
  early changes no port.
