Run eco-1: the lane-guard ECO on route-18 (release 1.1)
=========================================================

Release 1.0.1 took a ``LANE_ENABLE`` write of 0.  The next demand for a
page that no lane held then waited in intake's decision stage for good,
and every request behind it waited too, the host's own write that would
enable the lanes again among them.  Only ``rst_n`` recovered the engine.
Release 1.1 ignores a ``LANE_ENABLE`` write whose bits ``LANES``-1:0 are
all 0 (design review, NP-11).  The frozen RTL, bench and scripts stay as
they are, so ``make`` still rebuilds route-18.  The RTL, bench, model and
model-test changes are one patch, ``eco/lane_guard.patch``, which make
applies to a copy in ``build/kerava_pfe_lane_guard/source``, and the layout
change is a scripted stage on route-18's final database,
``flow/eco_lane_guard.tcl``.

The failing run
---------------

The patched bench on the frozen RTL (``make eco-bench-fails``) fails in
each of its three cases at the watchdog, which names the demand sent behind
the write of 0 as the oldest without a fill::

   lane_guard: BENCH FAIL t=4307.255 ns cycle 6012: watchdog: no transfer for 5000 cycles,
     5 demands outstanding, 4 packets waiting, the oldest without a fill for page 4 line 59 tag 5b9
   lane_guard_decoding: BENCH FAIL t=5666.420 ns cycle 5667: watchdog: no transfer for 5000 cycles,
     6 demands outstanding, 1 packets waiting, the oldest without a fill for page 4 line 16 tag 5b5
   lane_guard_reset: BENCH FAIL t=5096.420 ns cycle 5097: watchdog: no transfer for 5000 cycles,
     4 demands outstanding, 0 packets waiting, the oldest without a fill for page 2 line 26 tag 5b5

On the patched RTL the same cases pass within the run
``+test=lane_errors,lane_guard +seed=1``, every demand filled in order and
no page sent to a disabled lane.  The copy's design, bench, coverage and
mutant checks pass: 17 of 17 bench items, 98.9% of lines (1,475 of 1,492)
and of branches (624 of 631), and mutants 27 of 30 with the design's own
bench and 20 of 20, with the survivors of release 1.0.1
(runs/mutants_survivors.rst).  The 29 model tests pass, 5 of them new for
the register.  No mutant was drawn on the new condition.  In its place
four faults of it were run by hand through the cases, in a scratch copy
that is not kept: the frozen rule (the run hangs at the watchdog), a write
of 0 taken as all ones (a page goes to a disabled lane), the guard written
with ``&`` for ``|`` (the one-lane write is ignored) and a lost reset of
``lane_enable`` (the reset case fails).  Each was caught.

The netlist change
------------------

Synthesis gave each ``lane_enable`` register an AO221 at D: the entry bit
and the load select on A1 and A2, the register's own value and the hold
select on B1 and B2, and reset on C.  The script finds the four registers
by name, their AO221s through the D pins, and checks that the four share
one load select, which is the inverse of one hold select.  It then adds
three cells beside the multiplexers and rewires eight pins:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Cell
     - Inputs
     - Output
   * - ``lane_guard_or`` (OR4x1, RVT)
     - the entry bits 0 to 3 (``net545``, ``net10118``, ``net547``,
       ``net548``, the A1 nets)
     - ``lane_guard_any``
   * - ``lane_guard_nand`` (NAND2x1, RVT)
     - ``lane_guard_any`` and the old load select ``_050604_``
     - ``lane_guard_hold``, now on B2 of the four AO221s
   * - ``lane_guard_inv`` (INVx1, RVT)
     - ``lane_guard_hold``
     - ``lane_guard_load``, now on A2 of the four AO221s

The old selects keep their drivers: ``_050603_`` now feeds only the
inverter that makes ``_050604_``, and ``_050604_`` only the NAND.  With
every start cell locked, detailed placement put the three cells at
(74.95, 55.62) to (76.03, 55.89) um, at most 0.7 um from where they were
dropped.  The nine nets whose pins changed lost their wires and were
routed again, incrementally, in 3 s with 0 violations.  Two runs of the
stage gave the same DEF (MD5 6f9383e4).

Sign-off's ``frozen`` check against route-18's final DEF (run lg-logic,
``signoff run --only equiv,rtl,frozen,structure,goals``) passes 6 of 6
items, keeping ports, pins, pin order, outline, clock tree and placement::

   figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

The same run proved the ECO's netlist equal to the patched copy's
synthesis (equiv, 6 of 6) and to the patched RTL (rtl, 6 of 6), and
structure passed 7 of 7.  The goals bound these figures to the change: 3
cells added, none removed, resized or moved, and 9 nets rerouted.  Fill cells are not counted: 10 were removed where the new cells went, 3
were put back in the gaps and one was moved.

Timing before and after
-----------------------

The worst path of each mode and corner on the flow's extraction
(``make eco-routed``, the router and slack checks) is the same path as on
route-18, with the same slack, except alternate setup at SS, which lost
0.6 ps on the same output path:

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Mode, corner
     - Check
     - route-18
     - eco-1
   * - fast, SS
     - setup
     - +3.9 ps, ``u_fetch.page_upper[2]`` to ``page_upper_next[37]``
     - +3.9 ps, same path
   * - fast, SS
     - hold
     - +20.9 ps, lane 3's ``assembly[62]`` to ``u_xbar`` ``data[307]``
     - +20.9 ps, same path
   * - fast, FF
     - setup
     - +166.9 ps, ``u_rob.fill_tag[2]`` to ``fill_tag[2]``
     - +166.9 ps, same path
   * - fast, FF
     - hold
     - +12.1 ps, lane 2's ``in_buf[36]`` to ``d_literal[2]``
     - +12.1 ps, same path
   * - alternate, SS
     - setup
     - +153.3 ps, ``u_rob.fill_tag[2]`` to ``fill_tag[2]``
     - +152.7 ps, same path
   * - alternate, SS
     - hold
     - +20.9 ps, as fast mode
     - +20.9 ps, same path
   * - alternate, FF
     - setup
     - +258.5 ps, the clock switch's ``u_sync_want_mclk.q`` to ``mclk_on``
     - +258.5 ps, same path
   * - alternate, FF
     - hold
     - +12.1 ps, as fast mode
     - +12.1 ps, same path
   * - shift, SS
     - setup
     - +188.1 ps, ``u_sync_want_mclk.q`` to ``mclk_on``
     - +188.1 ps, same path
   * - shift, SS
     - hold
     - +20.9 ps, as fast mode
     - +20.9 ps, same path
   * - shift, FF
     - setup
     - +258.5 ps, ``u_sync_want_mclk.q`` to ``mclk_on``
     - +258.5 ps, same path
   * - shift, FF
     - hold
     - +12.1 ps, as fast mode
     - +12.1 ps, same path

The ``lane_enable`` registers' own paths, in fast mode, went from +286.7
to +148.7 ps of setup at SS and from +475.0 to +425.8 ps at FF, since the
load select now passes the OR4, the NAND and the inverter; hold stayed at
+86.7 ps at SS and +39.6 ps at FF.  Sign-off's slack check on the ECO's
layout (run lg-record) passes 72 of 72 items with setup +9.5 ps and hold
+8.3 ps, the figures of signoff-6.

Checks and views on the ECO's layout
------------------------------------

Every own check passes on the ECO's layout and the patched RTL (run
eco-own-1, ``make eco-own-checks``): skew 56.8 ps at SS and 47.3 ps at FF,
insertion 368.5 and 368.2 ps, SLVT 6.0% of 109,820 cells, the outline,
routed setup +3.9 ps and hold +12.1 ps, the scan shift through all 16
chains, the clock-switch test (308 switches, 15 refused, shortest phase
357 ps, longest switch 6.64 LCLK cycles), the four-state reset on the
patched RTL and on the ECO's netlist, the two-step equivalence proof of
the ECO's netlist against the patched RTL with its failing case, and the
new run failing on the frozen RTL.

``make handoff-views`` on the ECO's layout (run eco-handoff-1) gave an
abstract equal to ``views/kerava_pfe.lef``, so the abstract is unchanged.
The six timing models differ from release 1.0.1's by up to 0.88 ps.  The
new wires run beside the net of ``rdat_data[441]``'s input buffer, whose
capacitance falls from 10.99 to 10.83 fF at SS, and that port's hold
constraint moves from -86.17 to -87.04 ps, more than the 1% that
sign-off's ``rebuilt`` allows::

   fail views/kerava_pfe_fast_ss.lib: 2 entries differ from build/kerava_pfe/handoff/kerava_pfe_fast_ss.lib:
     kerava_pfe/bus/rdat_data[441]/timing/rise_constraint/values (-87.04 against -86.17), ...

One set of models therefore cannot serve both layouts.  ``views/`` holds
release 1.1's models and ``views/release-1.0.1/`` release 1.0.1's, and
each configuration's ``rebuilt`` passes 7 of 7 on its own build (runs
rebuilt-base and rebuilt-eco).

Not run here: the port audit (clocks, sdc, constrained, exceptions) and
DRC, LVS, IR drop, gatesim and the crossings on the ECO's layout, which
the release run judges.  The four port audit figures in
``runs/signoff.csv`` for the ECO's configuration are signoff-6's, since
the ECO adds no port, endpoint or exception.
