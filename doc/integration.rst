Integration
===========

``kerava_pfe`` is one hard block with every signal pin on its south long
edge.  The expander carries two engines, one for each pair of DDR5-5600
channels, and each engine connects to the memory-side switch on the south
and to the host link through the request and fill ports.  The ports and
their protocols are given in the interface specification, and the pin
order in the pin order document.  This document gives what the chip must
provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - Pin
     - Source
     - Frequency
     - Condition
   * - ``mclk``
     - memory PLL, half the DRAM clock
     - 1.4 GHz
     - may stop only as described under Clock switch
   * - ``lclk``
     - host-link PLL, asynchronous to ``mclk``
     - 1.0 GHz
     - must run whenever ``rst_n`` is low and whenever the engine is out of
       reset
   * - ``tclk``
     - test pin
     - 100 MHz
     - scan shift only

All three clocks enter at the middle of the south edge, where the clock
switch sits.  The core clock is taken from the switch output
(``u_clock_switch.u_core_clock_mux/Y``, where the block's constraints
define one generated clock for each mode) and must reach
every register within 380 ps of the clock pin, including the switch, with
at most 60 ps of skew, in both functional modes.  The neighbours' port
budgets assume that insertion delay.  No clock tree has been built yet, so
neither figure has been measured.  During scan test the tester drives
the functional clocks with the PLLs bypassed for capture, and ``tclk``
with ``test_mode`` and ``scan_en`` high for shift.

Clock switch and PLL interlock
------------------------------

The core clock is switched by a ``CLOCK_SELECT`` configuration packet on
the request port.  ``clksw_busy`` is high while a switch runs and
``clksw_sel`` shows the clock in use (0 LCLK, 1 MCLK).  A speed change of
the memory PLL follows this sequence:

1. write ``CLOCK_SELECT`` = 0 and wait until ``clksw_sel`` is 0 and
   ``clksw_busy`` is 0;
2. drive ``mpll_locked`` low and keep MCLK running for at least 8 more LCLK
   cycles, so that a switch toward MCLK that was already decoded finishes;
3. stop and relock the memory PLL, while the engine runs on LCLK;
4. with MCLK running at its new rate, drive ``mpll_locked`` high;
5. write ``CLOCK_SELECT`` = 1 and wait until ``clksw_sel`` is 1 and
   ``clksw_busy`` is 0.

A switch toward MCLK requested while ``mpll_locked`` is low is ignored.
The memory PLL must never stop MCLK while ``clksw_sel`` is 1 or
``clksw_busy`` is 1.  ``mpll_locked`` is asynchronous and is synchronized
inside the block.

While ``clksw_busy`` is high, the request sender sends nothing after it
has sampled busy, the read-data sender launches no beat after it has
sampled busy, and the engine starts no transfer and grants no credit.
Every transfer committed before a neighbour saw busy is taken.  A switch
ends within 8 LCLK cycles of the packet's acceptance, and the clock-switch
test on RTL measured at most 6.63 LCLK cycles (commit ad8aeb9).  While
``test_mode`` is high the core clock is LCLK and a ``CLOCK_SELECT`` write
starts no switch.

Reset
-----

``rst_n`` is active low and asserted asynchronously.  LCLK must run while
it is low.  Within two LCLK cycles of ``rst_n`` falling, ``req_ready``,
``rdreq_valid``, ``stg_valid``, ``fill_valid``, ``rdat_credit`` and
``clksw_busy`` are low, ``rdat_flush`` is high and ``clksw_sel`` is 0.
Reset selects LCLK.  After ``rst_n`` rises the engine raises ``req_ready``
and grants the initial credits within 16 core cycles, and takes a request
in the first cycle that ``req_ready`` allows.

Handshakes
----------

``req_``, ``rdreq_``, ``stg_`` and ``fill_`` are valid/ready with a ready
latency of two cycles, because both sides register their ports.  A
sender may drive valid in cycle *t* only if it saw ready in cycle *t* - 2,
and the receiver takes every cycle in which valid is high.  The block
keeps to the same rule on its outputs.

Read data is credited per lane and has no ready.  The memory side sends a
beat for lane *n* only while it holds a credit for lane *n*, returns each
lane's beats in the order of that lane's requests, and counts one credit
for each cycle in which ``rdat_credit[n]`` is high.  While ``rdat_flush`` is
high it holds its credit counts at zero and discards every beat for a
request that it accepted before ``rdat_flush`` fell.  The engine then
grants two credits for each lane by pulses.  ``rdat_credit`` has one bit
for each of the four lanes.  A lane keeps up to ten reads
outstanding, so a read latency of up to 80 core cycles keeps it decoding
at full rate.

Pins and port budgets
---------------------

The 1,849 signal pins lie on the south edge of the 277.0 x 138.5 um core,
west to east in the order of the pin order document, on M5 and M7 (run
place-6).  The read request and read data
ports are at the west end, the clock and test pins near the middle, and
the staging, fill and request ports toward the east end, with ``fill_``
and ``req_`` side by side at the east end.

The external delays below are the neighbours' share of each path.  They
apply to every port of the interface in either direction and are counted
from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 16 16

   * - Interface
     - Data bits
     - Direction
     - Fast (ps)
     - Alternate (ps)
   * - ``req_``
     - 128
     - in, ``req_ready`` out
     - 320
     - 450
   * - ``rdreq_``
     - 64
     - out, ``rdreq_ready`` in
     - 285
     - 400
   * - ``rdat_``
     - 512
     - in, ``rdat_credit`` and ``rdat_flush`` out
     - 285
     - 400
   * - ``stg_``
     - 576
     - out, ``stg_ready`` in
     - 285
     - 400
   * - ``fill_``
     - 528
     - out, ``fill_ready`` in
     - 355
     - 500

The clock, reset, test and ``clksw_`` pins have no budget from the
neighbours.  ``mpll_locked``, ``rst_n`` and ``test_mode`` are asynchronous
or static.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, on a pitch of
16.2 um over the whole block.  The parent's M9 straps or bumps connect to
them.  Signal and clock routing inside the block stays on M1 to M7, and
M8 and M9 carry power.  Static IR drop inside the block stays within 3%
of the supply on each rail, and the parent must budget its own drop on
top of that, since the drops add.

.. list-table:: Macro power used for the drop analysis
   :header-rows: 1
   :widths: 40 15 15 30

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeregfile_128x64`` (window)
     - 16
     - 1.5
     - 24.0
   * - ``fakeregfile_64x64`` (FIFO)
     - 4
     - 2.5
     - 10.0
   * - ``fakeram_256x64`` (matcher)
     - 2
     - 2.5
     - 5.0
   * - ``fakeram7_64x256`` (reorder buffer)
     - 2
     - 2.5
     - 5.0

The 24 macros come to 44.0 mW.  On the workload run's activity the
standard cells draw 61.4 mW at the typical corner (run signoff-1).  Static
IR drop was 4.34% on VDD and 4.36% on VSS there, at the FIFO memories,
because sign-off adds these figures to the memories' own Liberty power of
about 7.3 mW each; the standard cells drop at most 1.7%.  With M5 straps
at 1.35 um over the memories' supply pins the drop is 2.44% (run
route-13).

Hand-off views
--------------

The block will be handed over as the views below.  Until the block is
signed off the views come from the best routed database, and the README
says so.  ``make final`` writes the routed netlist, DEF and SPEF, and
``make gds`` the merged GDS; the abstract and the timing models are not
built yet.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Contents
     - State
   * - layout
     - GDS of the routed block
     - ``make gds`` (``build/kerava_pfe/6_final.gds``)
   * - abstract
     - LEF with pins on the south edge and the M9 supply straps
     - not yet built
   * - timing model
     - Liberty, one file per corner and mode
     - not yet built
   * - netlist
     - routed Verilog netlist with the macros as instances
     - ``make final`` (``6_final.v``)
   * - parasitics
     - SPEF of the routed block
     - ``make final`` (``6_final.spef``)
   * - constraints
     - SDC for the fast, alternate and shift modes
     - in ``constraints/``
   * - pin order
     - the south edge, west to east
     - the pin order document, from ``make pins``
