Clock tree and routed repair
============================

The CI check of 5aa00f3 had left fast-mode setup at -176.1 ps after routing,
all on the clock switch's own registers, hold at -20.1 ps at FF and no
repair on the routed database.  The runs below rebuilt the clock-tree stage,
added a routed repair stage (``flow/eco.tcl``, database ``5_2_eco.odb``) and
brought skew and insertion under the project's own check
(``make check-clock-tree``).  Figures are from the flow's own extraction
unless a sign-off run is named, at SS for setup and FF for hold, and clock
figures are arrivals from the clock port through the switch without derates.

Switch and source trees
-----------------------

The tree builder had balanced the switch's synchronizers, reset
synchronizers and falling-edge enable registers against the whole core tree
behind the switch, which put them about 384 ps down a chain of 15 buffers
while the switch's gates sat at the port.  From route-5 on, every clock pin
reached from ``mclk``, ``lclk`` or ``tclk`` without passing the switch hangs
on its port again (7 to 30 ps), and the source trees are removed.  The
synchronizers' first stages then take core-clock data about 330 ps after
their own edge, which a synchronizer is built for.

Insertion
---------

With the clock gates as ICGx1 in RVT, the tree estimate reached 357 to
382 ps.  Gates as ICGx3 in SLVT took it to 311 to 333 ps; a slew aim of
55 ps at SS (60 ps is the limit at the typical corner) let a leaf drive
about 50 pins.  After routing, route-5 still reached 373.4 ps in alternate
mode, and evening out its tree on the extracted wires raised that to
384.4 ps at ``g_lane[0].u_lane.out_low[108]``, whose clock passed two gates
in series.  Commit 2997fda clocks the lane's four inner gates from the core
clock with the lane's enable ANDed in, so that no register sits behind two
gates; route-6 then reached 348.0 ps.

Skew
----

The routed tree spreads wider than its estimate.  In route-5 the estimate
gave 300 to 340 ps over the registers and the extracted layout 301 to
368 ps, the late tail on the long nets of lane 2's gate trees: one leaf
stage went from 43.1 to 64.5 ps with about the same load, and neither the
extraction rules nor the global routes foretold it.  The memories were
first clocked 20 ps ahead of the registers' mean and came out 260 to
334 ps.  The changes that followed:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Change
     - Skew SS / FF, fast mode (ps)
     - Insertion SS, later mode (ps)
   * - route-5
     - tree as above, memories 20 ps early on BUFx4
     - 108.1 / 85.9
     - 373.4
   * - route-6
     - RTL 2997fda, memories at the mean, routed tree evened out by skew
     - 65.2 / 49.8
     - 348.0
   * - route-7
     - memories on BUFx12f, hold margin 5 ps (a18454e)
     - 60.4 / 50.6
     - 339.3
   * - route-8
     - the builder's own skew bound 30 ps instead of 40 (cff031a)
     - 48.2 / 39.8
     - 341.1
   * - route-9
     - RTL e0e7037, 5 ps setup margin (e602cd4)
     - 58.9 / 47.4
     - 376.7
   * - route-10
     - scan outputs' tie buffers removed in the stitch (placement moves)
     - 60.3 / 54.9
     - 359.6
   * - route-11
     - the builder's own skew bound 20 ps, the switch's join and mux held
       at OR2x2 and AO22x2 in SLVT, memories within 5 ps of the mean
       (2e5208f)
     - 48.9 / 50.8
     - 346.6
   * - route-13
     - the same tree settings, M5 straps close over the memories (2b68087)
     - 38.9 / 37.8
     - 337.7

Route-9 and route-10 come from the same settings of the tree and differ by
placement alone, so the spread from one placement to the next is about
6 ps.  In route-9 the switch's OR gate had been upsized by placement repair
to ``OR2x4`` in LVT, 8 ps slower than the ``OR2x2`` in SLVT of route-8, and
the tree had one more level above the lane gates.

Routed repair
-------------

``repair_routed_timing`` (in ``tools/routed_repair.tcl``) repairs setup and
hold on extracted wires at both corners, routing and extracting again each
round.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Router violations
   * - route-5
     - -175.3 / +9.0
     - -21.2 / +2.1
     - 0
   * - route-7
     - -100.6 / +3.2
     - -16.9 / +5.1
     - 0
   * - route-8
     - -48.4 / +1.3
     - -13.5 / +5.1
     - 0
   * - route-9
     - -163.5 / +10.9
     - -27.1 / +5.1
     - 0
   * - route-11
     - -57.9 / +10.2
     - -15.1 / +5.1
     - 0
   * - route-13
     - -181.7 / +5.9
     - -14.2 / +5.1
     - 0

A sign-off timing run on route-5 (``--only slack,electrical``) passed setup
in every mode and corner and missed hold at FF by 1.6 ps on seven endpoints
(``u_fetch.start_frame[8]`` to ``g_lane[2].u_lane.frame[8]``), so both
margins of the repair became 5 ps.  The whole sign-off run on route-9 is in
the record of that run.

What is left
------------

With the builder's bound at 20 ps, route-11 meets skew with 11 ps to spare
at SS and 9 ps at FF, and insertion with 33 ps; route-13, placed anew
around the new supply straps, with 21 ps and 42 ps.  Two placements of one
setting differed by about 6 ps of skew.  The tree builder's estimate does not see the
extra delay of the long gate-tree nets after routing, and the evening-out
after routing gains little (route-5: 119.9 to 101.4 ps by its own measure,
derates included).
