Run eco-h7: memory clocks and hold mended on the routed layout
==============================================================

Run eco-h7-2 is the routed stage of commit 58fcc41 on route-16's routed
database (``5_route.odb``), followed by extraction, the routed reports,
``make check-clock-tree`` and ``make check-routed`` at 8 threads.  Run
eco-h7-1, on the same flow with other log lines only, gave identical
reports and tables.  Floorplan, placement and clock tree were rebuilt once
in the run's build folder and came out identical to route-16's, so its
routing was taken over.

Memory clock pins
-----------------

Route-16 missed the skew limit at SS by 1.4 ps because of the memories
(Runs route-15 and route-16: the next-page entry laid out, section
Route-16).  Their buffers are aligned at the clock-tree stage on placement
estimates, and ``g_lane[0]``'s window bank 3 came out at 316.0 ps after
routing against a register span of 320.9 to 376.7 ps.

The routed stage now corrects them (``flow/macro_clock_eco.tcl``) after the
routed tree repair and before the timing repair.  Each memory clock pin is
timed at SS on extracted wires against the registers' mean, and its buffer
gets one more BUFx2 pad if it is early by over half a pad's delay, loses one
if it is late by as much, or else moves to a strong tree buffer of the same
gate with a free share within 80 um.  The changes are routed at once, and a
second round measures again.  The stage log of eco-h7-2 (arrivals with the
constraints' derates)::

   eco: round 1, registers at 361.4 ps on average at SS, memories -28.5 to +36.0 ps from it, pad 24.5 ps
   eco: round 1, 3 pads added, 0 removed, 1 memory buffers moved
   eco: round 2, registers at 361.4 ps on average at SS, memories -12.5 to +36.1 ps from it, pad 22.9 ps
   eco: round 2, 2 pads added, 0 removed, 0 memory buffers moved

Bank 3 of lane 0 now has three pads on each clock pin and arrives at
346.1 ps.  The late memories stay where they were, because every strong
tree buffer near them already feeds two memory buffers: lane 0's bank 2
(377.5 ps) and FIFO (373.6 ps), and ``u_rob``'s RAM 0.

Hold at FF
----------

Route-16's routed repair ended at +3.1 ps of hold at FF with a 12 ps aim.
A session with both corners and one with the fast corner alone both read
+3.17 ps on route-16's final layout, so the corners' shared session does not
overstate hold.  The repair itself stops short, as its log shows::

   [INFO RCX-0992] At some ends more of -hold_margin would cost the setup margin. There the rounds keep 2.361.
   [INFO RCX-0911] Round 2 kept: setup slack 12.116, total 0.000, hold slack 3.149, pins at or over limits 0.
   [INFO RCX-0970] The rounds end short of the target (hold), since they mend nothing more.

The worst ends were scan inputs (``u_fetch.page_upper[151]``,
``u_fetch.beat_low[8]``), each fed straight from a register on another leaf
about 36 ps earlier at FF.  A second hold repair now runs in a session of
the fast corner alone (``flow/eco_hold.tcl``).  It added 887 and then 29
hold buffers and reached +12.05 ps.  That session does not see SS, so setup
there is judged only by the routed reports, which read +12.0 ps in fast
mode against +12.4 ps on route-16.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route-16
     - eco-h7-2
   * - skew at SS, fast / alternate mode
     - 61.4 / 61.4 ps
     - 56.6 / 56.6 ps
   * - memory clock pins at SS, fast mode
     - 316.0 to 377.4 ps
     - 335.1 to 377.5 ps
   * - insertion at SS, fast / alternate mode
     - 377.4 / 379.5 ps
     - 377.5 / 379.6 ps
   * - skew at FF
     - 50.1 ps
     - 50.1 ps
   * - setup at SS, fast / alternate / shift mode
     - +12.4 / +172.9 / +186.9 ps
     - +12.0 / +182.9 / +186.9 ps
   * - hold at FF, fast / alternate / shift mode
     - +3.2 / +3.2 / +3.1 ps
     - +12.1 / +12.1 / +12.1 ps
   * - hold at SS
     - +15.7 ps
     - +17.1 ps
   * - router violations
     - 0
     - 0
   * - cells without fillers and taps
     - 108,616
     - 109,546

Both checks pass on eco-h7-2.  The pending entries for skew at SS are then
no longer needed.

Open points
-----------

Insertion in alternate mode keeps 0.4 ps to the 380 ps limit, set by lane
0's bank 2, and the registers alone reach 378.8 ps.  Pulling the late
memories in would need a third memory buffer on a strong tree buffer or a
strong buffer of their own.  The sign-off command was not run on this
layout; on route-5 to route-14 it read hold 2 to 5 ps below the flow's
figure.
