Hand-off views
==============

Run handoff-1 is ``make handoff``, ``make handoff-check`` and
``make handoff-check-fails`` with 4 threads on the layout in
``build/route13``, with the scripts of commit 8798f86.  The
views are those that the integration notes list.  ``make handoff`` built
all 26 of them in about four minutes, and two more builds from
the same layout gave the same abstract, models, constraints and clock
table byte for byte.

That layout was not route-13 (commit 2b68087), although handoff-1 was
recorded as such.  It was a final layout left in the build folder by an
earlier build from before commit ad2380b.  Its scan outputs still had
their tie buffers, and its skew at SS was 60.4 ps, against 38.9 ps on
route-13.  The findings of handoff-1 below stand as they were made, and
they describe that older layout, not route-13.  Run handoff-2 (below) was
made on route-16.

Abstract
--------

The layout tool's abstract writer, with ``-bloat_occupied_layers``, put
one obstruction over the whole outline on M1 to M9 and on the six
threshold layers, over the pins too.  ``scripts/abstract_lef.py`` then
opened each pin shape, grown by its layer's minimum spacing:

.. code-block:: text

   abstract: M5 obstruction in 927 rectangles around 925 pin shapes
   abstract: M7 obstruction in 926 rectangles around 924 pin shapes
   abstract: M9 obstruction in 38 rectangles around 35 pin shapes
   PASS abstract: 1849 signal pins on the edge and on track, supply pins on M9, 9 layers obstructed

OpenROAD read it into an empty database with the kit's technology and cell
LEFs, in a parent of 345.6 x 216.0 um with the kit's tracks, and placed
the block at (30.72, 38.88) um.  Every signal pin lay on the south edge and
on the parent's track of its layer:

.. code-block:: text

   lef check: block kerava_pfe 282.96 x 143.64 um placed at (30.72, 38.88) in a parent of 345600 x 216000 units
   lef check: 1849 signal pin shapes, 35 supply shapes
   lef check: routing obstructions M1 M2 M3 M4 M5 M6 M7 M8 M9
   PASS lef check

Timing models
-------------

Each of the six models names ``mclk``, ``lclk`` and ``tclk`` as clocks and
carries the insertion delay on the mode's clock pin.  Every port but the
clocks has its arcs against that pin, except ``rst_n``, ``mpll_locked``,
``test_mode`` and ``req_data[9:8]`` in every mode and ``scan_en`` in the
functional modes (1,840 ports timed in fast and alternate mode, 1,841 in
shift mode).

OpenSTA read ``kerava_pfe_fast_ss.lib`` with the kit's LVT cells at SS in a
parent of its own (``tests/cases/handoff_top.v``).  There a ``DFFHQNx1``
and a ``BUFx4`` drive ``req_valid``, ``rdreq_valid`` drives a second
``DFFHQNx1``, and all three cells hang on one 714 ps clock with no
insertion delay.  The same parent with the block's routed netlist and SPEF
in its place, the block's derates set and its switch held on MCLK, gives
the flat reference.

.. list-table::
   :header-rows: 1

   * - Path (ps of slack)
     - Model as written
     - Model, derated
     - Flat block
   * - into ``req_valid``, setup
     - 711.43
     - 711.43
     - 716.87
   * - into ``req_valid``, hold
     - -114.05
     - -114.05
     - -118.10
   * - from ``rdreq_valid``, setup
     - 235.85
     - 213.84
     - 217.64
   * - from ``rdreq_valid``, hold
     - 407.27
     - 386.14
     - 384.75

The models as the layout tool writes them carry the constraints' OCV
derates in their setup and hold checks but not in their clock-to-output
arcs, which were 18.2 ps optimistic for setup and 22.5 ps for hold against
the flat block.  A model written with the derates removed had the same
clock-to-output tables.  ``scripts/derate_model.py`` now multiplies those
tables and the clock tree paths by 1.05 and 0.95.  The derated model lies
within 5.4 ps of the flat block on every path and within 4.1 ps on the
worst of the two, against a tolerance of 5 ps.  What is left comes from
interpolation in the model's tables and the load of the input pin, which
the flat block sees through its wire.

The hold miss into ``req_valid`` is real for such a parent: the stand-in
register is clocked with no insertion, and the block's register about
300 ps later.  The neighbours' budgets assume port registers clocked near
the block's mean arrival.

Constraints
-----------

Each constraints file was read alone into the layout tool's timer with
``kerava_pfe.v`` and the SPEF of its corner, and its worst slack compared
with the flow's routed report of the same mode and corner
(``flow/report_routed.tcl`` on the same copy).  The first build wrote one
file per mode, at SS.  At FF it read a fast-mode setup slack of 171.16 ps
against the report's 172.74 ps, because the port delays count from the
register nearest the mean clock arrival, which is
``g_lane[0].u_lane.out_low[165]`` at SS and ``u_xbar.row_data[140]`` at FF.
The hand-off now has one file for each mode and corner, and all six agree
with the reports to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - fast
     - 3.20 / 13.51
     - 172.74 / 5.13
   * - alternate
     - 187.51 / 13.51
     - 274.31 / 5.13
   * - shift
     - 213.31 / 13.51
     - 274.31 / 5.13

No file runs ``source``; the only match of the word in them is the
``-source`` option of ``create_generated_clock``.

Bad inputs
----------

``make handoff-check-fails`` gives each check a bad input, and each
failed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - What the check printed
   * - abstract with ``rdreq_valid`` moved 0.024 um east
     - ``FAIL abstract: pin rdreq_valid: shapes ... differ from the
       layout's``; in the parent, ``FAIL lef check: rdreq_valid at x 40.74
       is off the parent's M5 tracks``
   * - abstract as the layout tool writes it
     - ``FAIL abstract: M5: 925 obstructions cover pins``, and so on M7
       and M9
   * - fast-mode model with the arcs of ``req_valid`` moved to ``lclk``
     - ``FAIL model kerava_pfe_fast_ss: 1 ports without their arcs against
       mclk, first ['req_valid']``
   * - constraints check with its setup slack 0.02 ps higher
     - ``FAIL slack sdc_fast_ss setup: 3.22 ps against 3.20 ps``
   * - constraints with a ``source`` line added
     - the line is found
   * - an empty view
     - ``handoff: ... empty.lib is missing or empty``
   * - clock tables without shift mode at FF
     - ``clocks: no table for [('shift', 'ff')]``
   * - pin list with a pin that the layout lacks
     - ``pins: the DEF and the pin list differ: missing ['spare_pin']``

What was not checked
--------------------

- The GDS was copied and not opened, and the abstract was not compared
  with it.
- The netlist with supply connections was read by no tool.
- Only the fast-mode model at SS was timed in a parent; the other five
  passed the structural check alone.
- Sign-off's comparison of the committed views with the built ones has
  not been run.
- The clock table gives a skew of 60.4 ps at SS in each mode, over the
  limit of 60 ps, and ``make check-clock-tree`` on the same copy fails
  ``clock_skew_fast_slow`` and ``clock_skew_alternate_slow`` by the same
  0.4 ps.  The specification (Clock tree) gives 38.9 ps for route-13, a
  figure that this layout does not reproduce.

Run handoff-2: route-16
-----------------------

Run handoff-2 is ``make handoff-check THREADS=4`` and then
``make handoff-check-fails THREADS=4`` on route-16, the final layout in
``build/kerava_pfe`` (layout of commit 1b0b673, with the lanes' next-page
entry), with the scripts of commit d873838.  Since ``flow/settings.tcl``
had changed in a comment since the views of commit 1badaf0 were built,
``make handoff`` built all 26 views again, in about four minutes.  The GDS,
abstract, models, constraints, netlists, SPEF, pin table and clock table
came out byte for byte as before, and the abstract and the six models equal
the copies in ``views/``.  The checks then took under three minutes, and
both targets exited 0.

.. code-block:: text

   PASS abstract: 1849 signal pins on the edge and on track, supply pins on M9, 9 layers obstructed
   lef check: block kerava_pfe 285.12 x 144.72 um placed at (30.72, 38.88) in a parent of 345600 x 216000 units
   PASS lef check
   PASS model kerava_pfe_fast_ss: 1840 ports timed against mclk, 6 untimed as listed (...)
   PASS model kerava_pfe_shift_ss: 1841 ports timed against tclk, 5 untimed as listed (...)
   PASS slack model_fast_ss setup: 199.15 ps against 201.74 ps (-2.59, tolerance 5)
   PASS slack model_fast_ss hold: -130.01 ps against -130.63 ps (+0.62, tolerance 5)
   handoff checks: every one failed on its bad input

Every one of the six models passed its structural check with the same
ports timed and untimed as in handoff-1.  In the parent of
``tests/cases/handoff_top.v`` the derated fast-mode model at SS lies
within 2.6 ps of the flat block on all four paths:

.. list-table::
   :header-rows: 1

   * - Path (ps of slack)
     - Model, derated
     - Flat block
   * - into ``req_valid``, setup
     - 709.24
     - 710.04
   * - into ``req_valid``, hold
     - -130.01
     - -130.63
   * - from ``rdreq_valid``, setup
     - 199.15
     - 201.74
   * - from ``rdreq_valid``, hold
     - 400.01
     - 398.95

Each constraints file, read alone, gave the worst slack of the flow's
routed report of its mode and corner to 0.00 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - fast
     - 12.43 / 15.69
     - 180.67 / 3.17
   * - alternate
     - 172.88 / 15.69
     - 258.07 / 3.17
   * - shift
     - 186.93 / 15.69
     - 258.07 / 3.15

Every bad input of handoff-1 failed again with the same message, the
figures following the new layout (``FAIL abstract: M5: 925 obstructions
cover pins, first (0, 0, 285120, 144720)``, ``FAIL slack sdc_fast_ss
setup: 12.45 ps against 12.43 ps``).

The clock table gives 25,249 register and memory clock pins.  At SS the
skew is 61.4 ps in every mode, 1.4 ps over the limit of 60 ps, and the
insertion delay in alternate mode is 379.5 ps against 380 ps.  The skew
miss is listed as pending.

Not checked in handoff-2:

- The GDS was copied and not opened, and the netlist with supply
  connections was read by no tool.
- Only the fast-mode model at SS was timed in a parent.
- While reading the SPEF, the flat reference printed 3,680 warnings such
  as ``clksw_busy not connected to net u_pfe/clksw_busy`` (1655), two for
  each of the 1,840 timed ports, and ``net req_data[8] not found`` (1650)
  for both reserved bits.  They were not examined.
- Of the second build's timing reports only the interface slack summaries
  were compared with the first build's, and they are the same.
- Sign-off's comparison of the committed views with the built ones is
  part of the whole run signoff-2, which has not finished.

Run handoff-3: route-17
-----------------------

Run handoff-3 is ``make handoff-views`` and ``make handoff-check`` on
route-17, the layout that main's flow makes from commit e3324c2 on.  The
layout was rebuilt from synthesis in a build folder of its own, and its
final DEF equals, byte for byte, the one that sign-off exported for
route-17 in run so-route17 (MD5 0044f55f).  The abstract came out as
before, so ``views/kerava_pfe.lef`` is unchanged.  The six timing models
changed with the routed memory clock correction and the hold repair, and
were committed from this run (commit 215c775).

The first ``make handoff-check`` failed all twelve comparisons of the
written constraints, for example ``FAIL slack sdc_shift_ff hold: 12.05 ps
against 5.13 ps``.  The flow's routed timing reports in that folder came
from an earlier layout, and the target did not depend on them.  With
``$(ROUTED_REPORTS)`` made a prerequisite (commit 511e3b2) the reports
were rebuilt, and every check passed:

.. code-block:: text

   PASS lef check
   PASS slack model_fast_ss setup: 199.14 ps against 201.73 ps (-2.59, tolerance 5)
   PASS slack model_fast_ss hold: -130.02 ps against -130.64 ps (+0.62, tolerance 5)
   PASS slack sdc_fast_ss setup: 11.98 ps against 11.98 ps (+0.00, tolerance 0.01)
   PASS slack sdc_fast_ff hold: 12.05 ps against 12.05 ps (+0.00, tolerance 0.01)

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - fast
     - 11.98 / 17.13
     - 176.96 / 12.05
   * - alternate
     - 182.93 / 17.13
     - 258.07 / 12.05
   * - shift
     - 186.93 / 17.13
     - 258.07 / 12.05

The clock table of route-17 gives 25,249 clock pins in every mode, with
insertion delays at SS of 320.9 to 377.5 ps in fast mode (skew 56.6 ps),
323.0 to 379.6 ps in alternate mode and 281.4 to 338.0 ps in shift mode.
At FF the latest pins arrive at 255.3, 256.3 and 232.7 ps.

``make handoff-check-fails`` was not run again on route-17.  Its bad
inputs do not depend on the layout, and they failed on route-16
(handoff-2).

Run handoff-4: route-18
-----------------------

Run handoff-4 is ``make handoff-views`` and ``make handoff-check`` on
route-18, the layout that the flow makes from commit 17883c5 on, in the
build folder of run route-18.  The views were built from the final DEF
that run record-18 judged (SHA-256 1b4f3ff8 in both the views' source list
and record-18's inputs).  ``make handoff`` built all 26 views, and every
model passed its structural check with the same ports timed and untimed as
before.  The abstract came out equal to ``views/kerava_pfe.lef``, which has
not changed since route-16.  The six timing models changed with the new
placement and were committed from this run (commit 7320cbb).  Every check
passed:

.. code-block:: text

   PASS abstract: 1849 signal pins on the edge and on track, supply pins on M9, 9 layers obstructed
   PASS lef check
   PASS model kerava_pfe_fast_ss: 1840 ports timed against mclk, 6 untimed as listed (...)
   PASS model kerava_pfe_shift_ss: 1841 ports timed against tclk, 5 untimed as listed (...)
   PASS slack model_fast_ss setup: 216.70 ps against 220.60 ps (-3.90, tolerance 5)
   PASS slack model_fast_ss hold: -113.64 ps against -115.01 ps (+1.37, tolerance 5)
   PASS slack sdc_fast_ss setup: 3.92 ps against 3.92 ps (+0.00, tolerance 0.01)
   PASS slack sdc_fast_ff hold: 12.05 ps against 12.05 ps (+0.00, tolerance 0.01)

In the parent of ``tests/cases/handoff_top.v`` the derated fast-mode model
at SS lies 3.9 ps from the flat block on the setup path from
``rdreq_valid`` (2.6 ps on route-17), inside the tolerance of 5 ps.  Each
constraints file, read alone, gave the worst slack of the flow's routed
report of its mode and corner to 0.00 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - fast
     - 3.92 / 20.86
     - 166.94 / 12.05
   * - alternate
     - 153.28 / 20.86
     - 258.50 / 12.05
   * - shift
     - 188.12 / 20.86
     - 258.50 / 12.05

The clock table of route-18 gives 25,249 clock pins in every mode, with
insertion delays at SS of 311.7 to 368.5 ps in fast mode (skew 56.8 ps),
311.4 to 368.2 ps in alternate mode and 272.4 to 329.3 ps in shift mode.
At FF the latest pins arrive at 243.7, 243.5 and 221.2 ps.  The pin table
holds 1,849 signal pins and 35 supply shapes.

Not checked in handoff-4:

- ``make handoff-check-fails`` was not run again.  Its bad inputs do not
  depend on the layout, and they failed on route-16 (handoff-2).
- The GDS was copied and not opened, the netlist with supply connections
  was read by no tool, and only the fast-mode model at SS was timed in a
  parent.

Run handoff-5: the release layout, every model in a parent
-----------------------------------------------------------

Run handoff-5 is ``make handoff-check`` and ``make handoff-check-fails`` in
the build folder of the release run signoff-5 (commit ad12cbb, route-18),
first with the scripts of ad12cbb and then once more with those of commit
8f1f3f9, which extend the model check to all six timing models.  Until then only the fast-mode model
at SS had been timed in a parent (handoff-1 to handoff-4).  The extension
gives each mode a parent of its own: ``tests/cases/handoff_top.v`` drives
``mclk`` (fast mode, also the LEF check's parent),
``tests/cases/handoff_top_alternate.v`` drives ``lclk``, and
``tests/cases/handoff_top_shift.v`` drives ``tclk`` with ``test_mode``
high and ``scan_en`` low.  The parent's clock runs at the mode's period
(714, 1,000 and 10,000 ps), and the flat block takes the case analysis on
the clock switch that the block's constraints of that mode set.  Each
model is compared with the flat block at its corner, on the worst of the
paths through ``req_valid`` and ``rdreq_valid``, with the tolerance of
5 ps that handoff-1 set from the fast-mode model at SS.

``make handoff`` rebuilt the views from signoff-5's final layout, and the
abstract and the six models came out equal to those under ``views/``.
The LEF check, every constraints file read alone (each to 0.00 ps of the
flow's report, as in handoff-4) and every bad input of
``make handoff-check-fails`` passed.  Three of the twelve model
comparisons fail, all on setup at FF:

.. code-block:: text

   PASS slack model_fast_ss setup: 216.70 ps against 220.60 ps (-3.90, tolerance 5)
   PASS slack model_fast_ss hold: -113.64 ps against -115.01 ps (+1.37, tolerance 5)
   FAIL slack model_fast_ff setup: 407.96 ps against 413.69 ps (-5.73, tolerance 5)
   PASS slack model_fast_ff hold: -106.69 ps against -106.91 ps (+0.22, tolerance 5)
   PASS slack model_alternate_ss setup: 502.44 ps against 506.41 ps (-3.97, tolerance 5)
   PASS slack model_alternate_ss hold: -113.89 ps against -115.19 ps (+1.30, tolerance 5)
   FAIL slack model_alternate_ff setup: 693.94 ps against 699.78 ps (-5.84, tolerance 5)
   PASS slack model_alternate_ff hold: -106.72 ps against -106.82 ps (+0.10, tolerance 5)
   PASS slack model_shift_ss setup: 9531.75 ps against 9535.03 ps (-3.28, tolerance 5)
   PASS slack model_shift_ss hold: -84.65 ps against -86.58 ps (+1.93, tolerance 5)
   FAIL slack model_shift_ff setup: 9711.74 ps against 9716.77 ps (-5.03, tolerance 5)
   PASS slack model_shift_ff hold: -89.00 ps against -89.83 ps (+0.83, tolerance 5)

``make handoff-check`` therefore fails, and the failure stays in as a
listed miss (README, Open).  The worst setup path in each failing case is
from ``rdreq_valid`` to the parent's capture register.  In fast mode at
FF the model gives that output 274.74 ps and the flat block 272.33 ps,
and the capture register's setup time is 9.80 ps behind the model and
6.48 ps behind the flat block.  The difference lies in the load: the
model gives the output pin a capacitance of 0.731 fF, which is the total
capacitance of the block's own net from the output buffer to the pin in
the block's parasitics (0.000730761 pF).  The parent adds it to its
register's D pin (0.659 fF), so the model's tables see 1.39 fF and give a
slew of 7.70 ps, against 5.67 ps at the same pin in the flat block.  The
tables already hold that net's delay, so the net is counted twice.  In
run capx, a copy of the fast-mode model at FF with the capacitance of
every output pin set to 0 read a setup slack of 412.85 ps in the same
parent, 0.84 ps from the flat block's 413.69 ps, and the same hold
slack as before (-106.69 ps).  The copy was not committed.  The
models err on the pessimistic side for setup, by at most 5.84 ps, and on
the optimistic side for hold, by at most 1.93 ps (shift mode at SS).  The
models were not changed in this run: they are the release's views, and
sign-off's ``rebuilt`` check compares them with the ones that make
builds.

A third pass, with the scripts of commit fdc1848, added two checks that
handoff-1 to handoff-4 had left out, and both passed:

.. code-block:: text

   PASS gds: top cell kerava_pfe of 285.120 x 144.720 um, 402538 components of 239 cells placed as in the DEF, 4 black boxes without layout
   PASS netlists: 402538 instances, every DEF component, the same signal connections in both, VDD and VSS on every instance, 34 ports plus the two supplies

``scripts/check_gds.py`` opens the merged GDS and finds one top cell of
the die's outline, and every cell of the DEF's components, with layout
except the four memories, placed as often as the DEF places it.
``scripts/check_netlists.py`` reads both netlists and finds the netlist
with supplies equal to the one without them, apart from the two supply
ports and VDD and VSS on every instance.  Each failed on its bad input in
``make handoff-check-fails``::

   FAIL gds: top cell outline (0, 0, 285120, 144720) in DEF units, the die area is (0, 0, 285120, 144774)
   FAIL netlists: 1 supply pins not on their supply net, first FILLER_0_10.VDD on VSS

Not checked in handoff-5:

- The GDS check compares cell names and counts, not positions or layers;
  sign-off's DRC and LVS read the layout itself.
- The model comparisons cover two port paths of each model, not every
  port.

Run handoff-6: models without the output pins' capacitance
-----------------------------------------------------------

Run handoff-6 is ``make handoff-views``, ``make handoff-check`` and ``make
handoff-check-fails`` in the build folder of signoff-5 (route-18), with
the scripts of commit 4a338a0.  ``scripts/derate_model.py`` now sets the
capacitance of every output pin and bus of a model to 0, beside putting
the 5% derates on its arcs, since the arcs already hold the block's own
net to each pin::

   model: 1174 late arcs derated by 1.05, 1174 early arcs by 0.95, capacitance of 1179 output pins and buses set to 0

Only those capacitance lines changed in the six models, which commit
4a338a0 holds; the abstract came out equal to ``views/kerava_pfe.lef``.
Every check passed, the twelve model comparisons among them:

.. list-table:: Model against the flat block, worst of the paths through ``req_valid`` and ``rdreq_valid`` (ps, model minus flat)
   :header-rows: 1

   * - Model
     - Setup, handoff-5
     - Setup, handoff-6
     - Hold, both runs
   * - fast, SS
     - -3.90
     - -0.58
     - +1.37
   * - fast, FF
     - -5.73
     - -0.84
     - +0.22
   * - alternate, SS
     - -3.97
     - -0.66
     - +1.30
   * - alternate, FF
     - -5.84
     - -0.95
     - +0.10
   * - shift, SS
     - -3.28
     - +0.18
     - +1.93
   * - shift, FF
     - -5.03
     - -0.05
     - +0.83

The models still read hold up to 1.93 ps better than the flat block.  The
LEF, GDS and netlist checks, the six constraints files and every bad input
of ``make handoff-check-fails`` passed as in handoff-5.

Run rebuilt-6 is ``signoff run --only rebuilt,lock`` with the six new
models committed and the same build folder: ``rebuilt`` passed 7 of 7
items (the abstract and the six models equal to those built) and
``lock`` 2 of 2.  No whole sign-off run has been made with the new
models.  Of sign-off's checks only ``rebuilt`` reads the committed views,
and the layout has not changed since signoff-5.

Run handoff-7: the views of release 1.0.1
-----------------------------------------

Run handoff-7 is ``make handoff-check THREADS=4`` and ``make
handoff-check-fails THREADS=4`` in the build folder of the release run
signoff-6 (commit 01acf48, release 1.0.1, route-18), started while that
run's port audit went on.  The views are those that signoff-6 built from
its final layout; its ``rebuilt`` check found the abstract and the six
models equal to those under ``views/``.  Every check passed, each figure
equal to handoff-6's:

.. code-block:: text

   PASS lef check
   PASS gds: top cell kerava_pfe of 285.120 x 144.720 um, 402538 components of 239 cells placed as in the DEF, 4 black boxes without layout
   PASS netlists: 402538 instances, every DEF component, the same signal connections in both, VDD and VSS on every instance, 34 ports plus the two supplies
   PASS slack model_fast_ss setup: 220.02 ps against 220.60 ps (-0.58, tolerance 5)
   PASS slack model_fast_ss hold: -113.64 ps against -115.01 ps (+1.37, tolerance 5)
   PASS slack model_fast_ff setup: 412.85 ps against 413.69 ps (-0.84, tolerance 5)
   PASS slack model_fast_ff hold: -106.69 ps against -106.91 ps (+0.22, tolerance 5)
   PASS slack model_alternate_ss setup: 505.75 ps against 506.41 ps (-0.66, tolerance 5)
   PASS slack model_alternate_ss hold: -113.89 ps against -115.19 ps (+1.30, tolerance 5)
   PASS slack model_alternate_ff setup: 698.83 ps against 699.78 ps (-0.95, tolerance 5)
   PASS slack model_alternate_ff hold: -106.72 ps against -106.82 ps (+0.10, tolerance 5)
   PASS slack model_shift_ss setup: 9535.21 ps against 9535.03 ps (+0.18, tolerance 5)
   PASS slack model_shift_ss hold: -84.65 ps against -86.58 ps (+1.93, tolerance 5)
   PASS slack model_shift_ff setup: 9716.72 ps against 9716.77 ps (-0.05, tolerance 5)
   PASS slack model_shift_ff hold: -89.00 ps against -89.83 ps (+0.83, tolerance 5)

The six constraints files, each read alone with the final netlist and
SPEF, came to 0.00 ps of the flow's reports on setup and hold (fast mode
at SS: setup 3.92 ps, hold 20.86 ps), and every bad input of ``make
handoff-check-fails`` failed as it should ("handoff checks: every one
failed on its bad input").  The models still read hold up to 1.93 ps
better than the flat block.

Run handoff-8: the views of release 1.1
---------------------------------------

Run handoff-8 is ``make handoff-check`` and ``make handoff-check-fails``
in the build folder of the release run signoff-7 (commit 54436f1, release
1.1, the lane-guard ECO on route-18), started while that run's port audit
went on.  Its views are those that signoff-7 built from the ECO's layout,
and that run's ``rebuilt`` check found the abstract and the six models
equal to those under ``views/``.

The first attempt failed six of its checks, each with ``No such file or
directory`` for the ECO's routed report of a mode and corner.  The
constraints check compares each file with those reports, which the base
flow makes with its final layout and the ECO makes only with its router
and slack checks, and ``make handoff-check`` listed them before the
Makefile had named them.  Commit 7ecf19b makes the ECO's hand-off checks
build the reports first.  In the release build, ``make eco-routed`` made
them, and both targets then passed.  Every figure lies within 0.01 ps of
handoff-7's, and the GDS holds 402,534 components against 402,538, since
the ECO's three cells took the place of 10 fill cells and 3 went back:

.. code-block:: text

   PASS gds: top cell kerava_pfe of 285.120 x 144.720 um, 402534 components of 239 cells placed as in the DEF, 4 black boxes without layout
   PASS slack model_fast_ss setup: 220.02 ps against 220.60 ps (-0.58, tolerance 5)
   PASS slack model_alternate_ss hold: -113.90 ps against -115.19 ps (+1.29, tolerance 5)
   PASS slack model_alternate_ff setup: 698.82 ps against 699.78 ps (-0.96, tolerance 5)
   PASS slack sdc_alternate_ss setup: 152.65 ps against 152.65 ps (+0.00, tolerance 0.01)
   PASS slack model_shift_ss hold: -84.65 ps against -86.58 ps (+1.93, tolerance 5)

The models lie within 0.96 ps of the flat block on setup and read hold up
to 1.93 ps better.  The six constraints files came to 0.00 ps of the
flow's reports, and every bad input failed as it should.

Runs handoff-9 to handoff-11: the views of the DDR5-6400 grade
--------------------------------------------------------------

``make handoff-check-6400`` builds the grade's views in its build folder
and reads each as its user reads it.  Its abstract equals
``views/kerava_pfe.lef`` byte for byte in every run, and the GDS,
netlist and constraints checks pass in each.

Handoff-9, on grade-1's layout, failed the model comparison on hold in
every mode, by 48.9 to 68.2 ps, the model reading better than the flat
block.  The setup repair at 0.625 ns had drawn ``req_valid``'s first
buffer 98 um from its pin, so 20.1 fF of wire stood on the pin against
1.3 fF in release 1.1's model.  Liberty lumps that wire on the pin, and
both the parent's driver and the hold constraint behind it then read
wrong.  Handoff-10, on grade-4's layout with a buffer of its own at every
port, failed at SS alone (+8.45 to +9.11 ps), with ``req_valid``'s buffer
still 21.8 um away.  Handoff-11, on grade-5's layout, where such buffers
go back to their pins after the placed repair, passes every check, and
``make handoff-check-fails-6400`` sees each check fail on its bad input:

.. code-block:: text

   FAIL slack model_fast_ss hold: -166.39 ps against -233.99 ps (+67.60, tolerance 5)     handoff-9
   FAIL slack model_fast_ss hold: -118.27 ps against -127.09 ps (+8.82, tolerance 5)      handoff-10
   PASS slack model_fast_ss hold: -142.02 ps against -144.91 ps (+2.89, tolerance 5)      handoff-11
   PASS slack model_shift_ss hold: -112.60 ps against -115.87 ps (+3.27, tolerance 5)     handoff-11
   PASS slack model_alternate_ff setup: 697.39 ps against 699.38 ps (-1.99, tolerance 5)  handoff-11
   PASS slack sdc_fast_ss setup: 5.54 ps against 5.54 ps (+0.00, tolerance 0.01)          handoff-11

The grade's models lie within 1.99 ps of the flat block on setup and read
hold up to 3.27 ps better.  Handoff-11 ran in the trial build of grade-5,
and its six models are those in ``views/ddr5-6400/``.  Handoff-12 ran both
targets again in the build of the release run signoff-9, whose final DEF
equals grade-5's and whose ``rebuilt`` check found the same views: every
check passed with the same figures, and every bad input failed.

Runs handoff-13 to handoff-15: the views of trial-8, trial-8-6400 and trial-9
------------------------------------------------------------------------------

Handoff-13 ran ``make handoff-check`` and ``make handoff-check-6400`` on
trial-8 and trial-8-6400 in a clean clone of commit 83c3101.  The
abstract, GDS, netlist and constraints checks passed in both grades, and
every bad input failed.  The model comparison failed in alternate mode in
both grades, the model reading setup 171 to 275 ps better than the flat
block, and in every mode in the DDR5-5600 grade, on hold by 14.6 to
24.8 ps and on setup by 5.9 to 8.3 ps.

In alternate mode LCLK clocks both the core, through the switch, and the
control ports' hold flop (``u_clock_switch.lclk_port_hold``).  The two
arcs that the models gave ``rdreq_valid`` against ``lclk`` were the hold
flop's (268 to 351 ps), and the core's path from
``u_reset_core.second``, 632.5 ps in the block's own report, was not in the
model at all.  The hold flop's paths to the ports carry no transfer and
have no hold check in that mode, so ``flow/handoff_model.tcl`` now leaves
them out of the model session.  With that (handoff-14) every comparison of
the DDR5-6400 grade passes, alternate mode within 0.38 ps on setup.

The DDR5-5600 misses came from wire left on input pins.  The DDR5-5600
flow did not keep input buffers at their pins, and on trial-8
``req_valid`` carried 9.0 fF in the model (1.7 fF in trial-8-6400) and
``req_data[92]`` 33.1 fF.  Both grades now take the setting that the
DDR5-6400 grade had (``input_buffers_at_pins``, with the scan enable's
routed hold repair); trial-8-6400 rebuilt with the same final DEF, and
the DDR5-5600 layout became trial-9 (69 buffers moved back to their
pins).  On trial-9 (handoff-15) hold agrees within 1.10 ps in every mode,
and setup still reads up to 8.65 ps better than the flat block at FF and
in shift mode:

.. code-block:: text

   FAIL slack model_alternate_ss setup: 648.96 ps against 373.79 ps (+275.17, tolerance 5)  handoff-13, trial-8
   FAIL slack model_fast_ss hold: -130.17 ps against -154.45 ps (+24.28, tolerance 5)       handoff-13, trial-8
   FAIL slack model_alternate_ss setup: 642.39 ps against 381.47 ps (+260.92, tolerance 5)  handoff-13, trial-8-6400
   PASS slack model_alternate_ss setup: 381.10 ps against 381.47 ps (-0.37, tolerance 5)    handoff-14, trial-8-6400
   PASS slack model_fast_ss hold: -66.86 ps against -67.55 ps (+0.69, tolerance 5)          handoff-15, trial-9
   PASS slack model_fast_ss setup: 102.56 ps against 97.97 ps (+4.59, tolerance 5)          handoff-15, trial-9
   FAIL slack model_fast_ff setup: 333.70 ps against 325.05 ps (+8.65, tolerance 5)         handoff-15, trial-9
   FAIL slack model_alternate_ff setup: 619.05 ps against 611.15 ps (+7.90, tolerance 5)    handoff-15, trial-9
   FAIL slack model_shift_ss setup: 9531.76 ps against 9525.81 ps (+5.95, tolerance 5)      handoff-15, trial-9
   FAIL slack model_shift_ff setup: 9712.18 ps against 9704.55 ps (+7.63, tolerance 5)      handoff-15, trial-9

The remaining setup misses are on ``rdreq_valid``.  The arrival at the
parent's capture register agrees within 1 ps (353.84 ps flat, 352.91 ps
in the fast-mode model at FF), but the register's setup time is 13.61 ps
in the flat block and 5.89 ps with the model, whose output transition at
the pin is sharper than the flat block's.  No output buffer is held at its
pin, so this miss stays open; it is 8.65 ps on a port with 325 ps of
slack at FF.  Every bad input failed in handoff-15 as it should.
Handoff-16 ran ``make handoff-check`` again in the build of the release
run signoff-12, whose ``rebuilt`` check found the same views, and gave the
same figures.
