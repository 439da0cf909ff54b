Timing round 1 at four lanes
============================

Place-6 missed fast mode by 97.4 ps on six causes, all in the RTL (see
the first placement record).  Each was fixed at its cause, and the whole
flow was run again on the committed RTL as place-7 (commit 1ab396a,
``make synth floorplan place timing``, 3 minutes 17 seconds on 8 threads).

.. list-table::
   :header-rows: 1

   * - Cause in place-6
     - Worst (ps)
     - Change
   * - lane status read by fetch across 250 um
     - -97.4
     - fetch registers ``lane_ended``, ``lane_credit`` and ``lane_space``
       before its logic
   * - fetch's 46-bit beat address incrementer
     - -66.1
     - page base, its increment a cycle later and an 8-bit beat count
   * - reorder buffer slot search into the macro address
     - -62.6
     - one-hot head pointer, and-or reads, macro pins driven by registers
   * - matcher's 512-entry flag lookup
     - -60.5
     - one-hot lane and line selects registered in the crossbar
   * - beat error read by the lanes across 255 um
     - -52.5
     - lanes register their capture decisions before counting
   * - lane token parser
     - -45.7
     - one-hot state, counters that add four bits and choose the upper bits
       by the carry, chunk sizes from registers

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Fast WNS (ps)
     - Fast TNS (ps)
     - Alternate WNS (ps)
     - Hold (ps)
     - SLVT share
   * - place-6
     - 78,494
     - -97.4
     - -6,557
     - 178.6
     - 5.7
     - 10.7%
   * - place-7
     - 81,424
     - -33.2
     - -504
     - 153.8
     - 6.4
     - 8.1%

Place-7 lies within the round's aim of -36 ps.  Five endpoints still
fail, each on its own cause:

.. code-block:: text

   end                             start                       slack  logic  buffer  wire  distance
   g_lane[2].u_lane.out_line       g_lane[2].u_lane.s_op       -33.2  378.1     0.0  259.0   38
   g_lane[3].u_lane.frame          u_fetch.start_valid         -21.8   30.0   521.0   77.9  125
   u_rob.fill_data                 u_rob.slot_state            -19.7  252.6   177.8  167.0  180
   g_lane[3].u_lane.credit_owed    g_lane[3].u_lane.drain_word -11.9  369.1   162.9   99.3  260
   g_lane[1].u_lane.out_line       g_lane[1].u_lane.s_op        -0.3  332.2     0.0  265.1   74

The two ``out_line`` paths spend over 250 ps in one unbuffered wire of
under 75 um, which points at a net that repair left alone rather than at
the logic.  ``start_valid`` spends 521 ps in the buffer tree that spreads
it to the lane's frame register.  Timing is with ideal clocks, so these
figures move again once the clock tree is built.  The synthesized size
grew by 2,930 cells, most of it in the reorder buffer's one-hot pointer and
read registers.  The floorplan check passed on place-7, with 16 chains of
1,540 or 1,541 scan flops, and ``kerava_pfe_placed.png`` shows place-7.
