Global-route overflow, routed hold margin and CI time
=====================================================

Route-13 (commit 2b68087) reached detailed routing with 268 gcell edges over
the router's adjusted capacity, against 126 on route-11 and 13 on route-5.
The runs below took the same netlist (the synthesis of route-13, RTL of
2b68087) through changed settings, and two later runs took the RTL of
commit 739ecf1, which adds the lanes' next-page entry (83,794 cells after
synthesis, core 280.8 x 140.4 um).  Counts of edges are the route stage's
own (``route:`` line in ``5_route.log``), with the router's GRT-9010 count
in brackets where it differs.

Where the overflow lay
----------------------

Every overflowed edge of route-13 was horizontal (M2 134, M4 96, M6 71 in
the router's final table) and lay between x = 145 and 175 um.  Half of them
were in the band under the matcher memories (y below 23.8 um), the rest
along the matcher's west pin edge and over lane 2's bank 1 and FIFO, up to
the north edge.

.. code-block:: text

   [INFO GRT-9010] 304 gcell edges exceed the adjusted capacity by 304 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (159.6, 77.5) (161.9, 79.8) um: 131% of what detailed routing can fill; 13.2% of the die is above 100%.
   route: global route over the adjusted capacity on 268 gcell edges

The memories block M1 to M4, so only M6 crosses them horizontally.  The
matcher pair's west edge stood at x = 157.8 um, under lane 2's bank 1 and
FIFO, whose east edges are at 162.25 um.  Between the two, three memories
stood in one column and covered 104 of the core's 139 um of height, which
left horizontal routes across that column the south band, two gaps of 2
and 10 um, and M6.  This is the narrowest cut of the die, and it lies where
the traffic between the west (lanes 0 to 2, fetch, the matcher's logic) and
the east (intake, reorder buffer, lane 3, the fill ports) is heaviest.  In
route-13's route guides, about 990 horizontal routes crossed x = 160 um in
the south band, 720 over the matcher and 1,200 above it.

The close M5 straps over the memories are not the direct cause.  With every
M5 strap shape over the memories removed from route-13's clock-tree
database, global routing left 278 edges (312) instead of 268 (304).  The
horizontal demand across the column in route-11's guides, before the close
straps, was within 2% of route-13's; the rise from 126 to 268 edges came
with a new placement around the new grid.  The straps stay, since they hold
the memories' drop within 3%.

Changes tried
-------------

Moving the reorder buffer pair and the matcher pair 6.5 um east
(``east_setback`` 15 to 8.5 um) sets the matcher at x = 164.3 um, clear of
lane 2's pair and its halo, and removes the column.  The reorder buffer's
east pin edge then keeps 8.5 um to the core edge, where the rows were too
short for taps at 15 um as well.

The placer now judges room for routes on the router's layers (M2 to M7) and
reserves, and aims at 90% of the routing capacity
(``place_route_aim``).  It had counted M1 and no reserves, so its estimate
sat at the target while the router's worst edges overflowed.  Asking for
``-routability_driven`` as well gave a placement identical to the one
without it, so the flag is not used.

Each change was judged by global routing after the clock tree, with one
placement each.  On route-13's netlist the three placements with the new
macro positions lie within 27 edges and 43 ps of placed slack of one
another, so only the move stands clear of that spread.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Layout
     - Edges over the reserve
     - Placed fast WNS (ps)
     - Register mean at the clock-tree stage (ps)
     - Routed skew / insertion at SS (ps)
   * - route-13, setback 15 um
     - 268 (304)
     - -8.2
     - 332.9
     - 38.9 / 337.7
   * - route-13 without the M5 straps over the memories
     - 278 (312)
     - same placement
     - same placement
     - not routed
   * - gr-1, setback 8.5 um
     - 67 (72)
     - -32.8
     - 345.8
     - not routed
   * - gr-2, and the placer on the router's layers
     - 75 (92)
     - +10.1
     - 349.4
     - not routed
   * - route-14, and the placer's aim at 90%
     - 48 (53)
     - -7.0
     - 346.3
     - 51.0 / 364.1
   * - gr-3, RTL of 739ecf1, placer changes, setback 15 um
     - 14
     - not reported
     - 350.3
     - 65.1 / 374.4
   * - ci-h5-3, RTL of 739ecf1, placer changes, setback 8.5 um
     - 3
     - -46.2
     - 361.5
     - 78.4 / 404.2

.. code-block:: text

   route-14:
   [INFO GRT-9010] 53 gcell edges exceed the adjusted capacity by 55 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (159.6, 110.6) (161.9, 112.9) um: 125% of what detailed routing can fill; 11.7% of the die is above 100%.
   route: global route over the adjusted capacity on 48 gcell edges
   route: 0 violations after detailed route

``global_route_overflow.png`` shows the track use of each gcell (the worse
direction, blue under half, red at the reserve, white 10% over it), the
memories in grey and the overflowed edges in magenta, for route-13 above
and route-14 below.  ``scripts/congestion_map.py`` draws it from the route
guides that the route stage now keeps (``reports/route.guide``); route-13's
guides come from routing its own ``4_cts.odb`` again with the same
settings, which gave the same 304 edges.

The move came with a later clock tree.  Where the move alone differs, the
registers were clocked later on average at the clock-tree stage, by 12.9 ps
on route-13's netlist (gr-1 against route-13) and by 11.2 ps on the RTL of
739ecf1 (ci-h5-3 against gr-3), and on the RTL of 739ecf1 the routed tree
reached 404.2 ps of insertion and 78.4 ps of skew at SS with the move,
against 374.4 and 65.1 ps without it (limits 380 and 60 ps).  Commit
64d5509 set the memories back at 15 um for this.  Ci-h5-3's late
sinks, 327 registers of lane 3 at 394 to 404 ps, match those of route-15
in "Runs route-15 and route-16" (section "Route-15: a memory cluster on a
weak tree buffer"), which hung on a BUFx4 that the memory clock step had
loaded with seven memory buffers; ci-h5-3's tree was not traced further.
Commit 2afa995 limits that load, and route-16, with the move, reached
379.5 ps.
Commit 38735d4 therefore moves the memories east again.  Whether the move
itself still makes the tree later once the memory buffers are spread was
not measured.

What is left
------------

The target of no overflow at global route is not met.  Route-14 left 48
edges one track over the reserve, all with free tracks, at
the matcher's north-west corner under lane 2's FIFO (x = 161 to 165 um,
y = 65 to 75 um), along the east pin edge of lane 2's bank 1, in the south
band at x = 175 to 180 um, and at lane 3's west pin edge.  The band under
the south memories holds the fill registers by their ports (median
x = 219 um, y = 14 um), and in gr-1's guides about 1,000 horizontal routes
crossed it at x = 180 um, 829 of them between standard cells alone.  The
matcher's second memory and the reorder buffer's second memory face their
pins east, away from the logic, so their routes cross the memory beside
them on M6 or run through the band or the gap above.  Turning those
memories, or a taller band, is a floorplan change that was not tried.  On
the RTL of 739ecf1 global routing left 3 edges with the move (ci-h5-3),
14 without it (gr-3) and 25 with it and the spread memory buffers
(route-16), so one placement each does not rank the settings there.

Sign-off's ``--only power,ir`` passed on route-14 as it stood before the
last change to the routed repair (``-all_gains``, which resized cells and
moved no memory or strap): 2.38% on VDD and 2.44% on VSS, both at lane 0's
FIFO memory, against 2.44% on route-13, and 269.0 mW.  No layout of the RTL
of 739ecf1 was judged for IR here.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1463 s
   ir drop/VDD pass 2.3753 % (at most 3), 16.6 mV at g_lane[0].u_lane.u_fifo.u_macro (18.75, 89.52)
   ir drop/VSS pass 2.441 % (at most 3), 17.1 mV at g_lane[0].u_lane.u_fifo.u_macro (18.75, 89.52)

Routed hold margin
------------------

Sign-off read hold 2.2 ps on route-13 (FF), where the routed repair had
kept 5.1 ps by its own figure, and placements of one setting moved skew by
about 6 ps.  The repair now keeps 12 ps of hold (``routed_hold_margin``);
the clock-tree stage keeps its 10 ps.

With the larger margin the repair spent its first rounds on hold and then
left a setup miss of 180.8 ps alone as too far for new wires to pay
(RCX-0970); route-13 had escaped this because its slew repair took most of
the miss first.  The repair now routes a round for any gain
(``-all_gains``), and closed setup in two rounds.

.. list-table:: The routed repair's own figures, both corners in one session
   :header-rows: 1

   * - Run
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Routed hold buffers
     - Cell area (um2)
   * - route-13, 5 ps
     - -181.7 / +5.9
     - -14.2 / +5.1
     - 341
     - 16,190
   * - route-14, 12 ps, without ``-all_gains``
     - -180.8 / -182.8
     - -24.6 / +12.1
     - 2,212
     - not kept
   * - route-14, 12 ps
     - -180.8 / +12.1
     - -24.6 / +12.0
     - 2,218
     - 16,476
   * - hold-15, 15 ps
     - -180.8 / +9.8
     - -24.6 / +8.5
     - 2,634
     - 16,507
   * - gr-3, 12 ps
     - -141.5 / +9.7
     - -31.9 / +3.0
     - not counted
     - not counted
   * - ci-h5-3, 12 ps
     - -123.8 / +22.4
     - -17.0 / +12.0
     - not counted
     - not counted

Cell area counts standard cells without fill and taps.  The clock-tree
stage added 12,525 hold buffers on route-14 and 10,960 on route-13.

.. list-table:: Routed timing, the flow's extraction, one corner a session (ps)
   :header-rows: 1

   * - Run
     - Setup WNS SS, fast mode
     - Hold SS
     - Hold FF, fast / alternate / shift
   * - route-14
     - +12.1
     - +17.1
     - +9.7 / +9.0 / +12.0
   * - hold-15
     - +9.8
     - +18.5
     - +8.5 / +8.5 / +8.5
   * - gr-3
     - +9.7
     - +13.4
     - -4.0 / -4.1 / -0.2
   * - ci-h5-3
     - +22.5
     - +19.8
     - +12.1 / +12.1 / +12.1

Sign-off's ``--only slack`` on route-14 passed 72 of 72 items with setup
+16.9 ps (SS) and hold +7.1 ps (FF), against +9.6 and +2.2 ps on route-13.
The worst hold end is a reorder buffer memory's write data, 4.9 ps below
the repair's own figure, so 12 ps fell short of the aim of 8 to 10 ps.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 2101 s
   hold/fast/FF 0.007105 ns (at least 0), u_rob.line_write[147]$_DFF_P_/QN to u_rob.g_ram[0].u_ram.u_macro/wd_in[147]
   hold/fast/SS 0.016687 ns (at least 0), g_lane[2].u_lane.assembly[441]$_DFFE_PP_/QN to g_lane[0].u_lane.s_byte_source[86]$_DFF_P_/SI
   hold/fast/TT 0.014903 ns (at least 0), g_lane[3].u_lane.frame[26]$_DFFE_PP_/QN to u_xbar.row_data[183]$_DFF_P_/SI
   figures: period_ns=0.714 setup_slack_ns=0.016875 hold_slack_ns=0.007105

Run hold-15 kept 15 ps on route-14's routed layout.  Its first round reached
+0.4 ps of setup and +11.2 ps of hold, its second traded hold for setup
(+9.8 and +8.5 ps), and then no round mended more (RSZ-0064, RCX-0970), so
the margin stays at 12 ps and sign-off was not run on hold-15.  On gr-3
the repair stopped at 3.0 ps, where more hold would have cost the setup
margin (RCX-0992), and the flow's own reports then read -4.1 ps at FF.  The
repair's figure, taken with both corners in one session, read 0 to 7 ps
above the one-corner reports on these layouts and 4.9 ps above sign-off on
route-14, so the margin alone does not give 8 ps at sign-off on every
rebuild.  Timing the
repair's fast corner as the one-corner reports do is the next step and was
not tried.

Clock tree of route-14 (``make check-clock-tree``): skew 51.0 ps at SS and
58.6 ps at FF, insertion 364.1 ps at SS, against 38.9, 37.8 and 337.7 ps on
route-13.

CI time
-------

``make ci`` ran its steps one after another and took 41.5 minutes on a
clone of commit 077b625, 13 of them in sign-off's early run and 13 in the
layout from the clock tree to the routed reports.  The ci target now runs
independent steps side by side, up to four at a time (``make -k -j 4``),
each with its own log under ``logs/ci`` of the build folder.  The function
checks (at 3 jobs) and the RTL tests start at once beside synthesis and
placement, the early run (at its 8 jobs) starts beside the clock tree and
routing, and the checks of the routed layout run beside one another.  The
early run reads the placed layout as it stands (``make early -o``), so that
it never races the layout steps for their stamps.  Every check of the old
list is still made, and a failed step fails the run once the others have
ended.  With one step made to fail (the clock-tree step on an empty build
folder), the run printed that step's log and ended with exit 2 while the
other step passed.

Two runs of ``.ci/run`` were timed in a fresh clone with an empty home
folder, on the shared machine.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - ci-h5-2
     - ci-h5-3
   * - unit tests
     - 2
     - 2
   * - synthesis, placement and their checks
     - 125
     - 133
   * - clock-switch, latency and RTL reset tests
     - 280
     - 635
   * - function checks
     - 1,053
     - 1,000
   * - early run
     - 1,782
     - 1,010
   * - clock tree to routed reports
     - 1,007
     - 722
   * - routed checks, clock tree and cells, netlist tests, equivalence
     - 13, 47, 37, 94
     - 18, 78, 65, 107
   * - whole run
     - 1,910 (31.8 min)
     - 1,146 (19.1 min)

Ci-h5-2 ran the flow of commit 7a10bb9 with route-13's RTL and the early
run at 6 jobs; its port audits then waited for free jobs, and every step
passed.  Its layout equalled route-14 in every routed report, so a rebuild
of one netlist repeats exactly.  Ci-h5-3 ran commit 739ecf1 with the
memories at 8.5 um and the committed split of jobs.  Every step ran, and
the clock-tree check failed it (78.4 ps of skew and 404.2 ps of insertion
at SS), the miss that commit 2afa995 mends.  No CI run was timed after
commit 3a0df99.
