Run audit-1: the port audit, alone
===================================

The whole run signoff-1 left ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` without a verdict, because the timer's audit of every port
ran past its 60-minute time-out.  Audit-1 ran those four checks alone, with
``patience = 3``, on the layout that the last session left in the build
folder.  That layout predates commit ad2380b (its scan outputs still have
their tie buffers), so the figures below judge the constraints and the
clock structure, not the present layout.

::

   signoff run signoff/kerava_pfe.toml -D build=build/route13 -j 4 \
     --only clocks,sdc,constrained,exceptions --out build/audit

It took 11,160 s.  Each mode's audit searches from every port on its own,
two times (before and after the exceptions), at about 2 s a port on 1,840
ports: 85 minutes for fast and alternate side by side, then 72 for shift.
The per-port search is the command's own design for a full run, not a
per-bit command in the constraints, so the time-out of 180 minutes is kept.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Items
     - Finding
   * - ``sdc``
     - 34 of 35
     - every constraint matches and is read; the one failed item is the
       pending row, which is now removed
   * - ``constrained``
     - 26 of 27
     - every endpoint is constrained; ``rst_n`` and ``mpll_locked`` are timed
       by ``set_max_delay`` alone (a note); the failed item is the pending row
   * - ``exceptions``
     - 3 of 4
     - every exception has its reason; the failed item is the pending row
   * - ``clocks``
     - 9 of 15
     - ``tree``: ``mclk`` and ``lclk`` drive the switch's and the reset
       synchronizers (6 registers) with no buffer between, in every mode;
       ``slew`` at TT: 78.3 ps against 60 at 6 of 24,672 register clock
       pins, worst ``g_lane[1].u_lane.out_high[18]``

The tree finding follows from the clock-tree stage, which hangs those
synchronizers straight on their ports.  From route-16 on, each of ``mclk``
and ``lclk`` reaches its registers through one buffer of its own, and the
switch's gates stay on the port.  The slew finding is judged again by the
next whole run, on the present layout.
