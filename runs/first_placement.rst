First placement
===============

The first placements ran the current RTL at eight lanes through the
floorplan, scan swap, timing-driven global placement, chain stitching,
port buffering, design repair and detailed placement (``make place`` and
``make timing``).  The matcher and the reorder buffer were stand-ins, as
in the trial synthesis.  Timing is at SS with ideal clocks, 5% derates,
10% on the memories and the specification's uncertainty.  Hold figures
are therefore without a clock tree and say little.

In place-1, synthesis was free to take RVT flops, although the plan takes
LVT flops as the default, and the core started at 57.4% because its
height was rounded to the 2.16 um macro grid.  The fast mode missed by
148 ps.  The worst paths ran from each lane's drain counter through the
landing register read mux into the FIFO macro's write data:

.. code-block:: text

   g_lane[7].u_lane.drain_word[1] -> g_lane[7].u_lane.u_fifo.u_macro/wdata_in[17]
   slack -148.0  logic 194.7  buffers 308.4  wire 243.6  distance 268 um  length 604 um

Place-2 bars RVT flops (``DFF*_ASAP7_75t_R`` in synthesis and in the
layout's ``dont_use``), rounds the core height to a row (58.1%), and
raises the placement density target from 0.65 to 0.72, which the placer
had asked for.  Of its 35,703 flops, 34,743 are LVT scan flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Fast WNS (ps)
     - Fast TNS (ps)
     - Alternate WNS (ps)
     - Hold (ps)
     - Placed cell area (um2)
   * - place-1
     - -148.0
     - -3,657
     - 129.5
     - 4.1
     - 26,481
   * - place-2
     - -40.1
     - -425
     - 120.7
     - 5.4
     - 26,449

In place-2 the worst path is the same FIFO write data path of lane 7
(-40.1 ps), followed by the lanes' credit and space counters fed from
the fetch unit's ``beat_error`` (-29.6 ps) and the lanes' ``page_live``
decode.  The FIFO write path spends more than half of its time in
buffers and wire, because the 1,024-bit landing registers are spread over
the lane column while the FIFO macro sits in the upper tiers.  A register
on the FIFO's write data, beside the macro, would take that wire out of
the mux path.

The floorplan check passed on place-2 with 16 chains of 2,231 or 2,232
scan flops.  SLVT cells were 7.2% of the placed cells.

With the whole RTL
------------------

Place-3 ran the first complete RTL, place-4 the RTL after the lane was
reworked, and place-5 a copy of the RTL taken a few minutes later (124,176
cells, 37,407 registers), kept fixed for its early sign-off run.  All
three ran the flow of place-2.

.. list-table::
   :header-rows: 1

   * - Run
     - Fast WNS (ps)
     - Fast TNS (ps)
     - Alternate WNS (ps)
     - Hold (ps)
     - Placed cell area (um2)
   * - place-3
     - -162.3
     - -29,897
     - 115.2
     - 7.7
     - 30,059
   * - place-4
     - -110.4
     - -6,331
     - 167.1
     - 5.5
     - 23,464
   * - place-5
     - -154.0
     - -39,943
     - 123.5
     - 5.4
     - 23,376

The worst ends of place-5, from the failing-path report of ``make timing`` (ps, um):

.. code-block:: text

   end                                        start                              slack  logic  buffer  wire  distance
   g_lane[2].u_lane.match_rem                 g_lane[2].u_lane.in_buf           -154.0  692.6    46.0   16.6    2
   g_lane[7].u_lane.u_fifo.u_macro/wdata_in   g_lane[7].u_lane.landing_read_sel -153.8  150.5   411.0  191.2  215
   g_lane[0].u_lane.match_rem                 g_lane[0].u_lane.in_buf           -147.0  727.9     0.0   17.3    3
   g_lane[0].u_lane.out_room                  g_lane[0].u_lane.state            -122.4  715.8     0.0   23.7    7

Two kinds of path remain.  The token parser's length decode (``in_buf``
to ``match_rem``, ``lit_rem`` and ``out_room``) has about 700 ps of
logic in a few um, against the 445 ps that a stage may take, so it needs
another register stage in the RTL.  The landing register read mux into
the FIFO macro's write data spends most of its time in buffers and wire
over 215 um, and a register beside the macro would cut it.  In place-4
the lanes' ``lane_ended`` read by the fetch unit's request logic across
230 um also missed (-74.8 ps).  The spread of TNS between place-4 and
place-5, on netlists within 0.4% in size, shows how much timing-driven
placement still moves while so many paths miss.

SLVT cells were 9.6% of the placed cells of place-5.  The floorplan
check passed on place-3, place-4 and place-5, with 16 chains of 2,336 or
2,337 scan flops in place-5.  The table's overflow is that of global
placement, since no run has been routed, and its hold is without a clock
tree.  ``kerava_pfe_placed.png`` shows place-5.  Routing and the fast
corner were not run, and the flow has no clock tree stage yet.  A trial of
the tree builder with its default settings on place-5, run only to read
the constraints again once the tree was built, gave ``core_mclk``
latencies of 475 to 624 ps and 149 ps of skew, against the
specification's 380 and 60 ps.

The early sign-off run (``signoff run ... --early``) on place-5's DEF
gave SIGNOFF PARTIAL with all five of its checks passed (lock, taps,
exceptions, constrained, sdc), in 29.5 minutes on 8 cores.  The same run
on place-2's DEF passed the same checks in 30.4 minutes.  At this size
the early run alone takes the 30 minutes that CI aims at.

The floorplan check was seen to fail once on a bad input:
``make check-floorplan-fails`` turns the first R0 window macro of
place-5's DEF to R180, and the check then failed on two items:

.. code-block:: text

   FAIL macro orientation: 1 not R0 or MY ['g_lane\\[0\\].u_lane.g_window\\[0\\].u_window.u_macro']
   FAIL macro channels: 1 pin edges without a 4 um channel [...]
   2 checks failed

At four lanes
-------------

Place-6 ran the committed RTL at ``LANES`` = 4 (78,494 cells, 23,965
registers after synthesis) through the same flow, in 1 minute 41 seconds
on 8 threads.  The core is 277.0 x 138.5 um at 57.9%, with 24 macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Fast WNS (ps)
     - Fast TNS (ps)
     - Alternate WNS (ps)
     - Hold (ps)
   * - place-6
     - -97.4
     - -6,557
     - 178.6
     - 5.7

The failing ends group into six causes, each of which needs an RTL
change rather than a setting:

.. code-block:: text

   end                                    start                              slack  logic  buffer  wire  distance
   u_fetch.window                         g_lane[3].u_lane.lane_ended        -97.4  421.2   196.2   91.5  243
   u_fetch.beat_address                   u_fetch.beat_address               -66.1  669.1     0.0   19.2   15
   u_rob.g_ram[1].u_ram.u_macro/addr_in   u_rob.slot_state                   -62.6  549.5    24.7   87.9  179
   u_matcher.stage_decoded                u_matcher.queue_data[0]            -60.5  447.8   121.9  102.8    5
   g_lane[3].u_lane.space_owed            u_fetch.beat_error                 -52.5  396.4   187.6   86.2  255
   g_lane[2].u_lane.match_rem             g_lane[2].u_lane.state             -45.7  618.0    28.5   28.2   13

The lane status that the fetch unit reads, and the beat error that the
lanes read, cross 250 um with logic on both sides; each needs a register
at the far end.  The fetch unit's 46-bit beat address incrementer, the
reorder buffer's slot search into its macro address, the matcher's
not-empty lookup and the lane's token parser each have more logic than a
stage holds.  The floorplan check passed all 17 items, with 16 chains of
1,496 or 1,497 scan flops.  ``kerava_pfe_placed.png`` now shows place-6.
