Integration
===========

``kerava_pfe`` is one hard block with every signal pin on its south long
edge.  The expander carries two engines, one for each pair of DDR5-5600
or DDR5-6400 channels (see Speed grades), and each engine connects to the
memory-side switch on the south and to the host link through the request
and fill ports.  The ports and their protocols are given in the
interface specification, and the pin order in the pin order document.
This document lists the views that are handed over and gives what the
chip must provide around the block.

The sources after release 1.4
-----------------------------

The sources of main, laid out as trial-12 (DDR5-5600) and trial-12-6400
(DDR5-6400), hold the repairs of releases 1.3 and 1.4 and have the same
pins, outline and abstract.  They are not released yet (see Sign-off
state), and change one thing at the ports: the eight control outputs hold their reset values from
the first LCLK edge in reset until the core reset's release also while
``test_mode`` is high, and the hold is off only in scan shift, with
``test_mode`` and ``scan_en`` both high, where the outputs follow the port
flops that the chains load (interface specification, Reset).  A parent
that resets the block during a test with ``scan_en`` low therefore sees
the reset values within two LCLK cycles of ``rst_n`` falling, as in
functional mode.

Releases 1.3 and 1.4
--------------------

Releases 1.3 (DDR5-5600) and 1.4 (DDR5-6400) have the same pins, outline
and abstract as release 1.1, and repairs that change what the ports show
(interface specification):

- A page whose literal run or match passes byte 4096, whose literal run
  needs a byte at or beyond ``clen``, or that leaves input when the output
  reaches 4096 bytes, stops at that length field.  No line at or after the
  error point is staged, and every demand for such a line is filled with
  status 1 and zero data.
- A demand that is replayed from a lane's window always gets the demanded
  line, also when the replay waited behind the wrap of the matcher's
  replay queue.
- ``req_ready`` is low in every cycle in which ``clksw_busy`` is high, also
  while a ``CLOCK_SELECT`` packet that waited behind another is decoded.
- A reset while the core runs on MCLK moves the core clock to LCLK with no
  phase shorter than half an MCLK period.
- From the first LCLK edge in reset until the core reset's release, the
  eight control outputs hold their reset values, also while the core clock
  is still: ``req_ready``, ``rdreq_valid``, ``stg_valid``, ``fill_valid``,
  ``rdat_credit``, ``clksw_busy`` and ``clksw_sel`` low and ``rdat_flush``
  high.  In releases 1.3 and 1.4 the hold is off while ``test_mode`` is
  high, so a reset under ``test_mode`` reaches the ports only at the core
  clock's edges.

Release 1.1
-----------

Release 1.1 ignores a ``LANE_ENABLE`` write whose bits for the present
lanes are all 0 (interface specification, Configuration registers), so at
least one lane is always enabled.  The engine gives no sign that it
ignored the write: it leaves the queue in order and produces no fill, as
every configuration packet does.  Host software that wrote 0 to stop new
pages must instead stop sending demands, or keep one lane enabled.  Every
other write behaves as in release 1.0.1.  The ports, pins, outline, clock
tree and placement are those of release 1.0.1, and the abstract is the
same.

Hand-off views
--------------

The views in ``views/`` and ``views/ddr5-6400/`` were built from main's
final layouts, trial-12 and trial-12-6400, both laid out from one netlist
of commit 4029cd6's sources with the clock tree stage of commit dba8fb1;
no release holds them yet.  ``views/`` holds the abstract and the
DDR5-5600 grade's six timing models, and ``views/ddr5-6400/`` the
DDR5-6400 grade's six; the abstract is one file for both grades.  Take the models of releases 1.3 and 1.4 from ``views/``
and ``views/ddr5-6400/`` at commit 7bc8d28.  ``make handoff`` builds every view
from the DDR5-5600 layout of the sources as they stand (``6_final.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds`` in ``build/kerava_pfe``), into
``handoff/`` of that folder, and ``make handoff-6400`` from the DDR5-6400
layout in ``build/kerava_pfe_6400``.  Each takes the layout as it stands,
so the layout and its GDS are made first, and fails if a view is missing
or empty.  ``make handoff-views`` copies the abstract and the six timing
models into ``views/``, and sign-off compares the committed copies with
the ones just built.  The abstract of releases 1.3 and 1.4 and of main equals that of
releases 1.0.1 to 1.2 byte for byte.  Take the models of releases 1.1 and
1.2 from ``views/`` and ``views/ddr5-6400/`` at commit 8725171; their other
views rebuild at commit 1792aad, the last at which the lane-guard ECO is
part of the build (``make handoff`` and ``make handoff-6400`` there).

Release 1.1 is route-18 with three cells added by the ECO, so its
abstract is the same as release 1.0.1's, and route-17's.  Its timing
models differ from release 1.0.1's by up to 0.88 ps: the new wires pass
beside the input net of ``rdat_data[441]``, whose hold constraint at SS
moves from -86.17 to -87.04 ps (runs/eco_lane_guard.rst).  Take the models
in ``views/`` at commit 8725171 for release 1.1.  Release 1.0.1's models, committed from run
handoff-6 (commit 4a338a0) and rebuilt unchanged by its release run
signoff-6, are in ``views/release-1.0.1/``, and ``make handoff-base`` and
``make handoff-base-views`` build them from route-18 at commit 1792aad.  Release 1.0 (commit
ad12cbb) holds earlier models, which read setup at FF up to 5.84 ps worse
than the flat block.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - How it is made
   * - layout
     - ``kerava_pfe.gds``
     - the flow's merged GDS (``make gds``), copied
   * - abstract
     - ``kerava_pfe.lef``
     - the layout tool's abstract writer with an obstruction over the
       whole outline on every layer in use; ``scripts/abstract_lef.py``
       then opens each pin shape, grown by the minimum spacing of its
       layer
   * - timing models
     - ``kerava_pfe_MODE_CORNER.lib``, for the modes fast, alternate and
       shift at SS and FF
     - one session for each model with one corner loaded, on the extracted
       final layout, from a run-time copy of the mode's constraints without
       ``set_driving_cell``; ``scripts/derate_model.py`` then puts the 5%
       OCV derates on the delay arcs, which the writer leaves out, and
       sets the output pins' capacitance to 0, since the arcs already hold
       the block's own net to each pin
   * - netlists
     - ``kerava_pfe.v``, ``kerava_pfe_pg.v``
     - written from the final database, without and with the supply
       connections
   * - parasitics
     - ``kerava_pfe_ss.spef``, ``kerava_pfe_ff.spef``
     - the flow's extraction (``make final``); the kit has one set of extraction rules, so both files hold
       the same extraction
   * - constraints
     - ``kerava_pfe_MODE_CORNER.sdc``
     - written by the timer from the mode's constraints, one file for each
       corner because the port budgets count from a register chosen at
       each corner; none sources another file
   * - timing reports
     - ``reports/timing_MODE_CORNER.rpt``
     - slack by clock group, the five worst setup and hold paths of each
       group, and the worst port paths of each interface with a summary
   * - pin table
     - ``kerava_pfe_pins.csv``
     - pin, direction, layer and the centre's x and y in um, from the final
       DEF, signal pins west to east and then each supply strap
   * - clock table
     - ``clock_insertion.csv``
     - the core clock's arrival at every register and memory clock pin, by
       mode and corner

``make handoff-check`` reads the views as an integrator would: the
abstract into a parent of its own, each model against registers outside
the block in a parent of its mode, each constraints file alone with the
netlist and parasitics, the GDS against the DEF's outline and cells, and
the netlist with supplies against the one without.  The results are in
the run record Hand-off views.  In run handoff-5 the check failed on three of its twelve model
comparisons: at FF, in every mode, the release's models read setup on the
path from ``rdreq_valid`` 5.03 to 5.84 ps worse than the flat block,
against a tolerance of 5 ps.  Each output pin carried the capacitance of
the block's own net to it, which the arcs already hold, and the parent
added it to its own load.  The models of commit 4a338a0 have no
capacitance on their output pins, and with them every check passes (run
handoff-6, and again on release 1.0.1 in run handoff-7): each model lies
within 0.95 ps of the flat block on setup.  Release 1.1's models lie
within 0.96 ps (run handoff-8).

In alternate mode LCLK clocks both the core, through the switch, and the
control ports' hold flop, and the model writer then took those ports' arcs
from the hold flop alone.  The hold flop's paths to the ports carry no
transfer and have no hold check in that mode, so the model session leaves
them out, and the arcs are the core's.  Release 1.4's models lie within
1.41 ps of the flat block on setup and read hold up to 2.46 ps better (run
handoff-14).  Release 1.3's models read hold within 1.10 ps of the flat
block, and setup within 4.59 ps at SS in fast and alternate mode, but up
to 8.65 ps better than the flat block at FF and in shift mode, against the
check's tolerance of 5 ps (run handoff-15).  That miss is on
``rdreq_valid``, whose transition at the pin the models give sharper than
the flat block does, so the parent's capture register takes less setup
time; the port has 325 ps of slack at FF.  Keep 9 ps of setup margin and
3 ps of hold margin at the block's ports, or time the block flat.

Speed grades
------------

The block is built in two speed grades, one for each DRAM speed, with
MCLK at half the DRAM clock (specification, Speed grades).  Both grades
have the same RTL, outline, pins, pin order and supply pins, so their
abstract is one file, and the DDR5-6400 grade drops into the parent in
place of the DDR5-5600 grade without a change there.

.. list-table::
   :header-rows: 1
   :widths: 13 9 22 22 34

   * - Grade
     - Release
     - Abstract
     - Timing models
     - GDS and netlists
   * - DDR5-5600
     - 1.0.1
     - ``views/kerava_pfe.lef``
     - ``views/release-1.0.1/``
     - ``make handoff-base`` at commit 1792aad, in ``handoff/`` of
       ``build/kerava_pfe``
   * - DDR5-5600
     - 1.1
     - ``views/kerava_pfe.lef``
     - ``views/`` at commit 8725171
     - ``make handoff`` at commit 1792aad, in ``handoff/`` of
       ``build/kerava_pfe_lane_guard``
   * - DDR5-6400
     - 1.2
     - ``views/kerava_pfe.lef``
     - ``views/ddr5-6400/`` at commit 8725171
     - ``make handoff-6400`` at commit 1792aad, in ``handoff/`` of
       ``build/kerava_pfe_6400``
   * - DDR5-5600
     - 1.3
     - ``views/kerava_pfe.lef``
     - ``views/`` at commit 7bc8d28
     - ``make handoff`` at commit c7ac504, in ``handoff/`` of
       ``build/kerava_pfe``
   * - DDR5-6400
     - 1.4
     - ``views/kerava_pfe.lef``
     - ``views/ddr5-6400/`` at commit 7bc8d28
     - ``make handoff-6400`` at commit 7bc8d28, in ``handoff/`` of
       ``build/kerava_pfe_6400``
   * - DDR5-5600
     - main, not released
     - ``views/kerava_pfe.lef``
     - ``views/``
     - ``make handoff``, in ``handoff/`` of ``build/kerava_pfe``
   * - DDR5-6400
     - main, not released
     - ``views/kerava_pfe.lef``
     - ``views/ddr5-6400/``
     - ``make handoff-6400``, in ``handoff/`` of ``build/kerava_pfe_6400``

MCLK runs at 1.4 GHz (0.714 ns) in the DDR5-5600 grade and at 1.6 GHz
(0.625 ns) in the DDR5-6400 grade, and the constraints that depend on it
differ with it.  The block's constraints take MCLK's period, setup
uncertainty and half period from ``constraints/grade.sdc``, chosen by
``GRADE``.  The DDR5-6400 grade is timed with ``GRADE`` = 6400 in each
mode, and 5600, the default, gives the DDR5-5600 grade.  Of the port
budgets only those of ``clksw_`` and ``scan_`` in fast mode change (see
Port budgets).  LCLK, TCLK, the alternate and shift modes and the ports'
protocols are the same in both grades.

The parent must time the block with the models of the grade that it
runs, because the fast-mode models of the two grades are written at
different MCLK periods.  Figures in this document that name a run are
those of the DDR5-5600 grade.

Outline and pins
----------------

The block is 285.12 x 144.72 um (class ``BLOCK``).  All 1,849 signal pins
lie on the south edge, west to east in the order of the pin order
document, alternately on M5 (925 pins, 0.024 x 0.084 um) and M7 (924 pins,
0.032 x 0.070 um).  Their centres run from x = 9.996 um to 275.100 um, on
average 0.143 um apart, and each lies on a track of its layer as the kit
places them (M5 at a pitch of 0.048 um from 0.012, M7 at 0.064 um from
0.016).  A parent with the kit's tracks keeps every pin on its own tracks
when the block's x origin is a multiple of 0.192 um.

The abstract obstructs the whole outline on M1 to M9 and on the threshold
implant layers.  Only the pin shapes are open on M5, M7 and M9, each
with a margin of the layer's minimum spacing (0.024, 0.032 and 0.040 um),
so the parent's routes reach the signal pins from the south and its
supply reaches the M9 straps from above.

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
     - 1.4 GHz, or 1.6 GHz in the DDR5-6400 grade
     - low until it first runs after power-up; after that it may stop at
       either level, and only as described under Clock switch and PLL
       interlock
   * - ``lclk``
     - host-link PLL, asynchronous to ``mclk``
     - 1.0 GHz
     - must run whenever ``rst_n`` is low and whenever the engine is out of
       reset
   * - ``tclk``
     - test pin
     - 100 MHz
     - scan shift only

The three clock pins lie together on the south edge at x = 94.22 to
94.48 um, with ``rst_n``, ``mpll_locked``, ``test_mode`` and ``scan_en``
beside them.  The core clock is taken from the switch output
(``u_clock_switch.u_core_clock_mux/Y``), where the constraints define one
generated clock in each mode: ``core_mclk`` in fast mode, ``core_lclk`` in
alternate mode and ``core_tclk`` in shift mode.  Each timing model names
the three clock pins and times the ports against the mode's clock pin,
with the insertion delay from that pin to the block's registers inside
each arc.  The models were written with no driver on any port, so the
parent's own clock driver and wire add to the figures below.  During scan
test the tester drives ``tclk`` for shift and ``lclk`` for capture (see
Scan).

Clock insertion and skew
------------------------

The clock table gives the late arrival of the core clock's rising edge at
each of the 25,257 register and memory clock pins, counted from the clock
pin through the switch with the OCV derates, as the specification measures
insertion delay and skew.  The specification limits insertion to 380 ps
and skew to 60 ps in the functional modes.  The figures below are those of
main's DDR5-5600 layout (trial-12, from its ``clock_insertion.csv`` of
run handoff-18).

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 16 12 12 12 12

   * - Mode
     - Corner
     - Clock pin
     - Switch output (ps)
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - fast
     - SS
     - ``mclk``
     - 68.4
     - 315.8
     - 329.3
     - 358.2
     - 42.4
   * - fast
     - FF
     - ``mclk``
     - 40.1
     - 195.4
     - 210.7
     - 235.3
     - 39.9
   * - alternate
     - SS
     - ``lclk``
     - 68.7
     - 316.0
     - 329.6
     - 358.4
     - 42.4
   * - alternate
     - FF
     - ``lclk``
     - 40.2
     - 195.4
     - 210.8
     - 235.4
     - 40.0
   * - shift
     - SS
     - ``tclk``
     - 28.4
     - 275.9
     - 289.5
     - 318.4
     - 42.5
   * - shift
     - FF
     - ``tclk``
     - 17.0
     - 172.3
     - 187.6
     - 212.2
     - 39.9

The skew is 42.4 ps at SS and 39.9 ps at FF in fast mode, within its
limit.  The insertion delay is 358.2 ps in fast mode and 358.4 ps in
alternate mode, 21.6 ps inside its limit, set by lane 3's ``out_low``
registers.  The DDR5-6400 layout (trial-12-6400) has skew 48.1 ps at SS and
50.2 ps at FF and insertion 381.7 ps in fast mode and 381.8 ps in
alternate mode, 1.7 ps over the limit, at lane 2's ``window_q`` registers
(``signoff/pending``).  The registers on ``mclk`` and on ``lclk`` (the
switch's synchronizers, the reset synchronizers and the control ports'
hold flop) hang behind one buffer for each port, while the switch's gates
hang on the ports.  Each memory clock pin has a buffer of its own, fed
from a trunk buffer near the memories, which hangs on a feed buffer of its
own beside a tree buffer of the memory's tree (behind a clock gate, the
gate's first), so that no memory's wire lies on a net that registers wait
on.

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

The memory PLL must never stop MCLK while ``clksw_sel`` is 1 or
``clksw_busy`` is 1.  The neighbours' transfers around a switch, its
bound, the timing of ``mpll_locked`` and the rules for ``test_mode`` are
given in the interface specification, Clock switch.

Port budgets
------------

The external delays below are the neighbours' share of each path.  They
apply to every port of the interface in either direction and are counted
from the mean clock arrival at the block's registers (the Mean column
above), so a neighbour's port registers are clocked near that arrival.

.. list-table::
   :header-rows: 1
   :widths: 14 12 32 14 14 14

   * - Interface
     - Data bits
     - Direction
     - Fast (ps)
     - Alternate (ps)
     - Shift (ps)
   * - ``req_``
     - 128
     - in, ``req_ready`` out
     - 320
     - 450
     - 2000
   * - ``rdreq_``
     - 64
     - out, ``rdreq_ready`` in
     - 285
     - 400
     - 2000
   * - ``rdat_``
     - 512
     - in, ``rdat_credit`` and ``rdat_flush`` out
     - 285
     - 400
     - 2000
   * - ``stg_``
     - 576
     - out, ``stg_ready`` in
     - 285
     - 400
     - 2000
   * - ``fill_``
     - 528
     - out, ``fill_ready`` in
     - 355
     - 500
     - 2000
   * - ``clksw_``
     - 2
     - out
     - 357
     - 500
     - 5000
   * - ``scan_``
     - 16 and 16
     - ``scan_in`` in, ``scan_out`` out, ``scan_en`` in (shift only)
     - 357
     - 500
     - 5000

The ``clksw_`` and ``scan_`` budgets are half the core period, so in fast
mode they are 312.5 ps in the DDR5-6400 grade.  Every other budget is
the same in both grades.

The clock pins, ``rst_n``, ``mpll_locked`` and ``test_mode`` have no
budget.  ``rst_n`` and ``mpll_locked`` are asynchronous and reach only
their synchronizers within 500 ps, and ``test_mode`` is static.
``req_data[9:8]`` are reserved, and no register reads them, so the models
give them no arc.

The block meets every budget in every mode at both corners.  The table
gives the worst slack of each interface's port paths, setup at SS and
hold at FF, from the timing reports of run handoff-4 on route-18.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Interface
     - Fast setup (ps)
     - Fast hold (ps)
     - Alternate setup (ps)
     - Alternate hold (ps)
     - Shift setup (ps)
     - Shift hold (ps)
   * - ``req_``
     - 70.9
     - 24.1
     - 218.4
     - 23.9
     - 7398.4
     - 27.2
   * - ``rdreq_``
     - 85.4
     - 31.0
     - 247.9
     - 30.8
     - 7377.9
     - 34.0
   * - ``rdat_``
     - 129.3
     - 23.9
     - 291.8
     - 23.7
     - 7421.8
     - 27.0
   * - ``stg_``
     - 18.6
     - 31.7
     - 181.1
     - 31.5
     - 7311.1
     - 34.1
   * - ``fill_``
     - 20.8
     - 28.2
     - 153.3
     - 28.2
     - 7383.3
     - 28.2
   * - ``clksw_``
     - 89.2
     - 48.1
     - 223.7
     - 48.1
     - 4453.7
     - 48.1
   * - ``scan_``
     - 59.9
     - 24.3
     - 194.4
     - 24.1
     - 1438.5
     - 24.7

A parent register that is clocked straight from the clock source, with no
insertion delay of its own, misses hold into the block by about the
block's insertion delay.  A stand-in register of that kind missed hold
into ``req_valid`` by 114 ps with the fast-mode model at SS (run
handoff-4).

Reset
-----

``rst_n`` is active low and asserted asynchronously.  ``rst_n`` stays low
for at least two LCLK cycles.  LCLK must run while it is low.  Within two
LCLK cycles of ``rst_n`` falling, ``req_ready``, ``rdreq_valid``,
``stg_valid``, ``fill_valid``, ``rdat_credit`` and ``clksw_busy`` are
low, ``rdat_flush`` is high and ``clksw_sel`` is 0, also while the core
clock does not yet run in reset and also while ``test_mode`` is high,
except in scan shift (the sources of main; in releases 1.3 and 1.4 only
while ``test_mode`` is low).  Reset selects LCLK.
After ``rst_n`` rises the engine raises ``req_ready`` and grants the
initial credits within 16 core cycles, and takes a request in the first
cycle that ``req_ready`` allows.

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
outstanding, which covers a read latency of 64 core cycles at the pins
(46 ns at 1.4 GHz and 40 ns at 1.6 GHz) at full rate, once the engine's
own 16 cycles of each beat's round trip are counted (specification, Fixed
latencies and throughput).

Scan
----

The core has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
all on the core clock, 1,575 or 1,576 flops each (25,205 in all, releases 1.3 and 1.4 and main;
release 1.1 has 25,197).  Shift runs on ``tclk`` with ``test_mode`` and ``scan_en``
high, and the shift models time the ports against ``tclk``.  Capture runs
on ``lclk`` with the PLLs bypassed, at most at 1.0 GHz, as timed by the
alternate models; ``mclk`` does not reach the core while ``test_mode`` is
high.  ``scan_en`` is held low for capture.  While ``test_mode`` and
``scan_en`` are both high the control outputs follow the port flops that
the chains load, also in reset.  The flops of the clock
switch and of the three reset synchronizers are not scanned, and
``test_mode`` holds the switch on LCLK, so scan data never controls the
core clock.

Power
-----

The block's supply pins are its M9 straps, VDD (17) and VSS (18), 1.6 um
wide at a pitch of 16.2 um, from y = 2.151 um to 142.569 um, over the
whole block.  The parent's M9 straps or bumps connect to them from above.
Inside, M1 and M2 carry the rails, M5 to M7 the straps, at a pitch of
1.35 um on M5 over each memory's supply pins, and M8 and M9 a dense mesh.
Signal and clock routing stays on M1 to M7.  Static IR drop inside the
block stays within 3% of the supply on each rail, and the parent must
budget its own drop on top, since the drops add.

.. list-table:: Memory power counted by sign-off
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

Sign-off adds these 44.0 mW to the memories' own Liberty power of about
7.3 mW each, so the drop analysis counts the memories at four to six
times the figures above.  On route-18 sign-off reads a static IR drop of
2.43% (17.0 mV) on VDD and 2.24% (15.7 mV) on VSS, both at lane 0's FIFO
(runs signoff-4 to signoff-6).  With the workload at TT
route-18 draws 271.7 mW (run record-18), of which the memories draw
206.6 mW and the standard cells 65.1 mW.

In the DDR5-6400 grade the workload runs at 0.625 ns and the grade's
layout draws 304.9 mW at TT, of which the memories draw 229.8 mW and the
standard cells 75.1 mW.  Sign-off reads a static IR drop of 2.64%
(18.5 mV) on VDD, at lane 0's FIFO, and 2.53% (17.7 mV) on VSS (run
signoff-9).

The memories have typical views only.  Their timing carries a 10% derate
at every corner, and every figure that rests on them is an estimate: the
memory power above, the drop and the total power, and the memory paths
inside the timing models.

Sign-off state
--------------

Release 1.3 (DDR5-5600, trial-9, commit c7ac504) and release 1.4
(DDR5-6400, trial-8-6400, commit 7bc8d28) are signed off.  Their release
runs, signoff-12 and signoff-13, were ``make signoff`` and ``make
signoff-6400`` with the release bars on a clean clone of main whose build
folder was empty before both layouts were rebuilt from synthesis, and each
gave SIGNOFF PASS with 30 checks passing and nothing pending
(runs/signoff_run_12.rst).  Among them are slack in all three modes at
every corner (72 of 72 items; setup +4.5 ps at SS and hold +8.6 ps at FF
in release 1.3, setup +12.5 ps and hold +6.7 ps in release 1.4), the port audit (``clocks``,
``sdc``, ``constrained`` and ``exceptions``), electrical, routing, DRC,
LVS, IR, equivalence with the RTL, gatesim, bench, coverage, mutants, the
goals, the record of figures and ``rebuilt``.  The project's own checks of
both runs pass: skew and insertion, SLVT share and outline, routed slack,
the scan shift through all 16 chains, the clock-switch test with its
resets, the four-state reset check and the equivalence proof.  Releases
1.1 (commit 54436f1, signoff-7) and 1.2 (commit 8725171, signoff-9) were
signed off with skew and insertion measured without the OCV derates.

The sources of main are not signed off.  Their DDR5-5600 layout, trial-12,
passed 29 of sign-off's checks at the release bars and every own check in
signoff-15, and failed the record, whose count of timing exceptions (14)
predates the shift constraints' case analysis on the control ports' hold
gate (15; runs/signoff_run_15.rst).  Their DDR5-6400 layout,
trial-12-6400, passes slack and electrical (t12-6400-se) and every
hand-off check (handoff-18), and misses the insertion limit by 1.7 ps
(381.7 ps at SS, ``signoff/pending``).  Integrate releases 1.3 and 1.4
until main's release runs pass.

What stays open:

- Release 1.3 has setup +4.5 ps in fast mode at SS and hold +8.6 ps at
  FF at sign-off, and hold +3.4 ps at FF on the flow's extraction; release
  1.4 has setup +12.5 ps and hold +6.7 ps.  These margins are thin, so the parent should time the
  block flat, with its own clock tree and parasitics, before tape-out.
- Release 1.3's timing models read setup on ``rdreq_valid`` up to 8.65 ps
  better than the flat block at FF and in shift mode (see Hand-off views).
- DRC judged 87 of the die's 435 windows; LVS traced metal and vias to the
  cells' pins, since the kit has no LVS deck.
- The memory figures are estimates (see Power).
- The reorder buffer's ``ram_enable`` mutant, which changes only the
  macros' pins in reset, survives the design's own bench.
