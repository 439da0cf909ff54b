First route
===========

The flow now goes on from the placed database through the clock tree
(``make cts``), routing (``make route``), the final database with its DEF,
netlist and extracted parasitics (``make final``, which also writes the
routed timing reports of each mode and corner) and the merged GDS
(``make gds``).  All runs below started from one placement of the RTL of
commit 03c5cae at ``LANES`` = 4 (fast WNS -118.9 ps at placement).  Timing
after route is from extracted parasitics, one corner per session, SS with
the slow libraries and FF with the fast ones, memories by their typical
views.

Clock tree
----------

The tree hangs below the clock switch's output for all three modes.
Clock wires are estimated on M5, and the builder's skew is bounded at
40 ps.  The memories' clock pins are taken off before the tree is built
and hung on it afterwards.

In cts-1 each memory clock pin joined the nearest leaf net.  A memory
clock pin is 25 fF, and the leaves near the upper window banks lie 30 to
60 um away, so the memories were clocked from 149 to 586 ps against the
registers' 348 to 369 ps:

.. code-block:: text

   104.98         network latency u_rob.g_ram[0].u_ram.u_macro/clk
          495.85 network latency g_lane[0].u_lane.g_window[0].u_window.u_macro/rclk
   [INFO RSZ-0032] Inserted 16937 hold buffers.

From cts-2 on, each memory clock pin gets a buffer of its own.  It is
first driven from the nearest tree buffer to measure what the buffer and
its wire add, then from the tree buffer within 60 um whose arrival comes
closest to the registers' mean.  In route-2 the matcher memory of the
mirrored pair, clocked 59 ps after its source registers, missed hold at
FF by 15.6 ps, since the memories want 50 ps of hold.  From cts-3 on the
memories aim 20 ps ahead of the registers' mean.  cts-3 also hangs the
switch's two clock gates on their ports again: the builder had balanced
the LCLK gate against the LCLK synchronizers, 57 ps down their tree,
which made alternate mode 40 ps later than fast mode.

Routed clock figures of route-3, SS, without derates, from the clock
ports through the switch:

.. list-table::
   :header-rows: 1

   * - Mode
     - Register insertion (ps)
     - Register skew (ps)
     - Memory insertion (ps)
   * - fast
     - 329.5 to 371.4
     - 42.0
     - 314.2 to 401.9
   * - alternate
     - 334.0 to 375.9
     - 42.0
     - 318.7 to 406.4

The register tree meets the specification's 380 ps and 60 ps in both
modes.  One memory, lane 3's first window bank, is still clocked about
30 ps after the registers' latest, since no tree buffer within reach
arrives early enough; its clock buffer is the open item of the tree.
Hold repair added 11,348 buffers, nearly all of them on the scan paths
(6,575 end at a scan flop's SI), where neighbouring flops of one chain
sit on different leaves.

Routing
-------

Signal and clock nets route on M2 to M7; M1 holds the cells' pins and is
left to pin access, and M8 and M9 hold the supply mesh.

In route-1, with a 25% capacity reserve on every layer, global routing
ended 781 tracks over the reserved capacity, 577 of them on M6 over lane
3's window banks, and the detailed router stopped at 2,309 violations,
1,265 of them against VDD or VSS on M4 at the memories' pin edges.  The
memories' signal pins stand 0.144 um apart at their edge, and where an M5
track falls on the pin column (lane 1's and lane 3's banks) the router
dropped vias into the pins from M5, which shorted the neighbours:

.. code-block:: text

   Violations left: 958 Metal Spacing on M4, 351 Short on M4, 306 Lef58EolKeepOut on M4, ...
   Cut Short  net:_032842_ net:net1825  (75.6000, 88.7680) - (75.6240, 88.8000) on Layer V5

Route-2 keeps M5 off the pin columns while routing (an obstruction
removed before the database is written), so each pin leaves on M4.  The
reserve drops to 10% on M4, where every memory pin leaves, and on M5 to
M7, which hold no pins, and to 20% on M2, for the band under the south
memories, where the via stacks under the M5 straps take horizontal
tracks.  Global routing also goes by congestion alone, since the nets of
failing paths otherwise kept their short routes through full edges.  In
global-route trials between the two runs, the reserve alone brought the
excess from 781 to 15 to 19 edges, routing by congestion to 10, and the
lower M2 reserve to 5.  The detailed router then closed all but 37
violations; 11 were on the memory clock nets, whose pins are clock pins
and so were left out of the M5 keep-out.  Route-3 includes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route over reserve (edges)
     - Router violations
     - Fast WNS SS (ps)
     - Fast TNS SS (ps)
     - Hold FF (ps)
   * - route-1
     - 781
     - 2,309
     - not run
     - not run
     - not run
   * - route-2
     - 5
     - 37
     - -37.5
     - -52.8
     - -15.6
   * - route-3
     - 10
     - 26
     - -2.7
     - -2.7
     - -5.1

The 26 violations left in route-3 all lie on the M8 and M9 supply straps
(17 metal spacing on M9, 9 on M8, along each strap from y = 2.15 to
140.95 um at a 16.2 um pitch); no signal or clock wire has one.  They
come from the power grid of the floorplan, not from routing.  Each global
route still leaves 5 to 10 gcell edges one track over the reserved
capacity, all with free tracks, at the pin edges of lane 3's window banks
and in the band under the south memories; the router's early stop ended
each run there, and the stage counts and lists them rather than failing.

Routed timing of route-3, by mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS
     - Setup TNS SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - fast
     - -2.67
     - -2.67
     - 2.49
     - 169.4
     - -4.14
   * - alternate
     - 162.2
     - 0
     - 2.49
     - 253.0
     - -5.08
   * - shift
     - 162.2
     - 0
     - 2.48
     - 253.0
     - -3.55

On the RTL of commit 2bc650b
----------------------------

Route-4 ran the whole flow on the RTL of commit 2bc650b (81,424 cells,
24,672 registers after synthesis), with the settings of route-3.  The
synthesis step's register scan (``scripts/unscanned.py``) cannot
elaborate this RTL, since its elaborator rejects ``$onehot`` in the
reorder buffer's assertion (``pfe_rob.sv`` line 426); route-4 therefore
kept that step's list from the first placement, whose four unscanned
modules (the clock switch and the three reset synchronizers) this
commit leaves unchanged.

.. list-table::
   :header-rows: 1

   * - Stage of route-4
     - Fast WNS SS (ps)
     - Fast TNS SS (ps)
     - Hold (ps)
   * - placement, ideal clocks
     - -33.2
     - -504
     - 6.4
   * - clock tree, estimated wires
     - 29.0
     - 0
     - 4.4
   * - routed, extracted
     - -28.0
     - -383
     - -12.4 SS, -26.6 FF

Its registers are clocked at 325.4 to 386.6 ps in fast mode and 325.5 to
386.7 ps in alternate mode (SS, no derates, routed), 61.2 ps of skew, so
both just miss the specification's 380 and 60 ps; the tree itself read
343 to 373 ps and 29.9 ps of skew on estimated wires.  The memories lie
within 302 to 365 ps.  The routed spread is where hold now fails: the
worst ends at FF are lane 0's ``out_low`` registers, behind their clock
gate, fed from the crossbar (-26.6 ps), and at SS lane 2's ``f_data``
(-12.4 ps).  Global routing left 7 edges over the reserve, and the
router's 26 markers again lie on the M8 and M9 straps only.
``kerava_pfe_routed.png`` shows route-4 (M5 and above hidden).

Open and unchecked
------------------

- Hold at FF misses by up to 5.1 ps in route-3 and 26.6 ps in route-4,
  and fast-mode setup at SS by 2.7 and 28.0 ps; no repair runs at global
  route or on the routed database yet, and the clock tree's estimate reads
  about 30 ps less skew than the routed tree.
- Route-4's register tree misses 380 ps and 60 ps by 6.6 and 1.2 ps.
- The supply mesh's 26 spacing markers on M8 and M9, and the 5 to 10
  gcell edges over the reserve.
- In route-3, 567 register clock pins had no arrival in fast and
  alternate mode; they were not traced further.
- The technology LEF states no antenna rules, so the antenna check finds
  nothing and no repair is possible; the kit has none to meet.
- The memories have no layout, so their cells stay empty in the GDS. The
  GDS was neither checked by the kit's deck nor compared with the
  database here.
- The mclk source tree balances its synchronizers against the core tree
  with a chain of 15 buffers; it costs area only.

Run times on 8 threads: clock tree and its repairs 4 to 5.5 minutes,
global route 10 to 25 seconds, detailed route 1.6 minutes (route-2) to 7.4
minutes (route-3, which spent 5 of them on nets at their slew and load
limits), final database and extraction 1 minute, six timing reports 1.5
minutes, GDS merge 3 to 4.5 minutes.  Route-4 took 15.7 minutes from
the floorplan to the routed reports.
