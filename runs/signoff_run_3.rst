Run signoff-3: make signoff on a clean checkout of d42d00b (route-17)
======================================================================

Signoff-3 is ``make signoff SIGNOFF_THREADS=10`` on a clean checkout of
commit d42d00b, with an empty build folder, started at 12:37 UTC.  It
rebuilt route-17 from synthesis to GDS (the final DEF equal byte for byte
to route-17's: 25 gcell edges over the reserve at global route, 0 router
violations), built the 26 hand-off views with every model check passing,
and started ``signoff run`` at ``-j 10`` with ``patience = 3``.

The sign-off command did not end.  At about 14:17 UTC, during the port
audit, the machine ran out of memory while other runs (record-18 and the
hand-off and equivalence checks of route-18) shared it, and the kernel
ended the sign-off command's own process (9.1 GB resident); its log ends in
``Killed`` and it wrote no report.  The run therefore has no verdict.
These checks had ended before, all passing::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 94 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  grid         7 of 7 items passed, 306 s
   PASS  bench        17 of 17 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 515 s
   PASS  crossings    10 of 10 items passed, 568 s
   PASS  rtl          6 of 6 items passed, 828 s
   PASS  lvs          7 of 7 items passed, 1011 s
   PASS  power        5 of 5 items passed, 1700 s
   PASS  parasitics   3 of 3 items passed, 1820 s
   PASS  electrical   19 of 19 items passed, 1821 s
   PASS  slack        72 of 72 items passed, 1838 s
   PASS  corners      14 of 14 items passed, 1838 s
   PASS  ir           2 of 2 items passed, 2361 s
   PASS  macros       19 of 19 items passed, 2484 s
   PASS  gatesim      24 of 24 items passed, 2574 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 2987 s
   PASS  routing      6 of 6 items passed, 3048 s

Not judged: ``levels``, ``goals``, ``faults``, ``record``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions``.  The three port audits (one
per mode, at SS) had run for 53 to 57 minutes when the command ended.
Static IR drop in this run was 2.43% on VDD (17.0 mV) and 2.24% on VSS
(15.7 mV).

The project's own checks, which ``make signoff`` runs after the sign-off
command, all passed on route-17::

   pass check-routed
   pass check-clock-tree
   pass check-cells
   pass scan-shift
   pass clock-switch-netlist
   pass reset-four-state
   pass reset-four-state-netlist
   pass equiv-fails

with skew at SS of 56.6 ps, insertion of 377.5 ps at SS in fast mode and
SLVT at 6.1% of 109,522 cells.

What it decided: the whole run on route-17 was not repeated.  Route-18
(runs/route_18.rst), which also closes the placed stage, replaced it as
the release layout, and its whole run is signoff-4.  From then on no other
run shares the machine with a whole run.
