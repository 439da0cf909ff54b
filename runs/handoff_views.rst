Hand-off views
==============

Run handoff-1 is ``make handoff``, ``make handoff-check`` and
``make handoff-check-fails`` with 4 threads on a copy of the final layout of
route-13 (commit 2b68087), with the scripts of commit 8798f86.  The
views are those that the integration notes list.  ``make handoff`` built
all 26 of them in about four minutes, and two more builds from
the same layout gave the same abstract, models, constraints and clock
table byte for byte.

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
