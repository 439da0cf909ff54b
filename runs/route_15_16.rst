Runs route-15 and route-16: the next-page entry laid out
=========================================================

Route-15 and route-16 are the first layouts of the RTL with the lanes'
next-page entry (commit b393430), on the flow of commits b7414c7 to
7a10bb9 (the reorder buffer and matcher pair 6.5 um further east, the
placer judging routes on the router's layers, and 12 ps of hold in the
routed repair).  Both were built by ``make final gds`` at 8 threads.

Synthesis gave 83,794 cells and 25,219 registers (area 22,677.4 um2),
against 81,781 and 24,672 at the freeze.  The floorplan line was::

   floorplan: cells 12946.3 um2, macros 9947.3 um2, core 280.800 x 140.400 um, utilization 58.1%

so the die is 285.12 x 144.72 um, 41,263 um2, within the goal of 41,450.

Route-15: a memory cluster on a weak tree buffer
------------------------------------------------

Route-15 routed clean, but ``make check-clock-tree`` failed at SS::

   FAIL clock_skew_fast_slow: 78.8 ps on core_mclk (core_mclk 25249 sinks 78.8 ps, ...), limit 60 ps
   FAIL clock_insertion_fast_slow: 404.6 ps at g_lane[3].u_lane.assembly[328]$_DFFE_PP_/CLK (core_mclk), limit 380 ps

The 327 late sinks were all in lane 3 (``assembly``, ``window_q`` and
``s_byte_source``), 390 to 405 ps against a bulk of 330 to 360 ps.  They
hang on one branch of the lane's gate, ``clkbuf_2_2_0``, a BUFx4 that the
memory clock step had also given seven of the memories' BUFx12f buffers
and their wires, up to 80 um long.  The memory step moves each memory's
buffer to the tree buffer whose arrival best meets the registers' mean,
without regard to the load that it adds there.

The memory step now takes only BUFx8, BUFx12f and BUFx16f tree buffers,
and at most two memory buffers on any one of them (``macro_clock_share``,
``macro_clock_drivers``).  The same change hangs the six registers of
``mclk`` and of ``lclk`` (the switch's synchronizers and the reset
synchronizer) behind one BUFx4 each, which sign-off's ``clocks`` check asks
for (run audit-1).

Route-16
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route-15
     - route-16
   * - fast mode after placement, ideal clocks
     - 
     - -46.3 ps
   * - global route, edges over the adjusted capacity
     - 3
     - 25
   * - router violations
     - 0
     - 0
   * - skew at SS / FF, fast mode
     - 78.8 / 59.0 ps
     - 61.4 / 50.1 ps
   * - insertion at SS, fast / alternate
     - 404.6 / 405.9 ps
     - 377.4 / 379.5 ps
   * - setup at SS, fast mode, flow's extraction
     - +10.9 ps
     - +12.4 ps
   * - hold at FF, flow's extraction
     - +4.2 ps
     - +3.2 ps
   * - SLVT share
     - 
     - 6.2% of 108,592 cells

Route-16's skew still misses 60 ps at SS by 1.4 ps, and it comes from the
memories, not the registers: the registers span 320.9 to 376.7 ps (55.8
ps), while the memories' clock pins reach 316.0 ps (lane 0, window bank 3)
to 377.4 ps (lane 0, window bank 2).  The memory buffers are aligned on
placement estimates, and after routing some land up to 38 ps early.  The
miss is listed as pending.  Insertion passes with 0.5 ps to spare in
alternate mode, and the tree is about 20 ps deeper than on route-13
(337.7 ps), which came with the placer's new routability settings (route-14:
364.1 ps on route-13's netlist).

Hold at FF is +3.2 ps on the flow's extraction, though the routed repair
keeps 12 ps of hold, and hold at SS is +15.7 ps.  The repair stopped
short where more hold would cost setup (its RCX-0992 and RCX-0970 lines),
not because its session loads both corners: a session of both corners and
one of the fast corner alone read the same +3.17 ps (run eco-h7-2, which
also mends it with a hold repair at the fast corner alone).

Not run on these layouts by the flow: the sign-off command, which the
whole run signoff-2 runs on a clean rebuild of route-16's commit.
