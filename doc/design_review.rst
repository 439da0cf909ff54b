Design review
=============

The plan of KERAVA-PFE was reviewed before design work began, against the
requirements alone, by working concrete cases through it.  Each finding
below gives its failing case, severity, the fix now in the specification,
and the test or run that covers it.  Later faults found by the testbench
and by synthesis are listed with them.  A high finding means the design
fails a requirement or cannot work.  A medium finding means it works only
under conditions that the plan did not secure.  The testbench runs named
below are those of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Slot 4 waits on a line and slot 9 demands it.  The matcher reads the
       entry at *t* and writes both slots at *t* + 2, but the line's lookup
       at *t* + 1 sees slot 4 only, so slot 9 waits for ever and blocks
       the head.
     - high
     - Every lookup is compared with the demand writes in the matcher's
       pipeline and merges their slots.  Wait or replay is decided in the
       cycle that sets the entry's not-empty bit.
     - Murphi pipeline model (C1 to C4); testbench run demand_timing
   * - DR-02
     - With one credit a lane, a beat drains for 8 cycles and the next
       lands 12 cycles after the last, so a lane reads 5.3 bytes a cycle
       and an all-literal page takes about 770 cycles.
     - high
     - Two landing registers and two credits a lane.
     - testbench run incompressible; lane unit testbench (all-literal
       page in 569 cycles, commit ad8aeb9)
   * - DR-03
     - Three slots wait on a line that reaches the single-port reorder
       buffer one cycle ahead of the head's line.  Three slot writes hold
       the port, and the head leaves 9 cycles after its last byte.
     - high
     - Head bypass to the fill register.  A line that several slots wait on is written once,
       with 6-bit pointers in the other slots.  A holding register in front
       of the reorder buffer.
     - testbench runs multi_demand and backpressure; workload figure
       ``fill_latency_cycles`` of 4 (commit ad8aeb9)
   * - DR-04
     - A host reading a faulted page just behind the decode needs a replay
       for almost every line, each taking a crossbar cycle and two window
       read cycles, which halves staging throughput.
     - medium
     - Demanded and replayed lines go ahead of staging-only lines, and the
       specification states the cost.
     - testbench run readthrough, beside the workload figure
   * - DR-05
     - The matcher's 512 entries serve eight lanes, so a ninth or tenth
       lane would have none.
     - medium
     - ``LANES`` is limited to 4 to 8.
     - elaboration check of ``LANES`` in the top and the matcher
   * - DR-06
     - A decode error at line 15 leaves lines 16 to 63 unwritten, so the
       lane never frees and a later demand for line 50 waits for ever.
     - high
     - An error end state.  Waiting and later demands get the error
       status.  A lane is freed once all its beats are back and credited
       and no slot waits on it.
     - testbench run errors; Murphi message model (C6, C7)
   * - DR-07
     - With the matcher at the west end and the reorder buffer at the
       east, a head line from lane 7 needs 9 to 15 cycles to the fill port.
     - high
     - The head bypass needs no matcher lookup, and the bypass, reorder
       buffer, matcher and intake sit together at the east end by the
       ``fill_`` and ``req_`` pins.
     - workload figure ``fill_latency_cycles`` of 4 on RTL (commit
       ad8aeb9); the bench, which fails a head latency above 8, passes on
       the synthesized and routed netlists (run signoff-1); floorplan check
       on run place-6
   * - DR-08
     - A reset while beats are outstanding leaves the sender's credits
       wrong, and beats requested before reset are decoded as the new
       page's data.
     - high
     - ``rdat_flush`` stays high until the credit state is initialized; the
       sender zeroes its credits and discards older reads, and the initial
       credits are granted by pulses.
     - testbench run reset; Murphi message model (C9)
   * - DR-09
     - A switch toward MCLK while the memory PLL relocks stops the core
       clock, and no packet can switch it back.
     - medium
     - A switch toward MCLK starts only while ``mpll_locked`` is high.
       Reset selects LCLK.  MCLK may stop only while ``clksw_sel`` shows
       LCLK and ``clksw_busy`` is low.
     - clock-switch test (switches toward MCLK with ``mpll_locked`` low
       are refused)
   * - DR-10
     - Requests and beats committed before the neighbours see the switch
       are refused.
     - medium
     - Every transfer committed before ``clksw_busy`` is seen is taken,
       and the old clock runs at least three more cycles.
     - testbench run clock_switch; clock-switch test (longest switch 6.63
       LCLK cycles, commit ad8aeb9); Murphi message model (C10, C11)
   * - DR-11
     - Eight lanes read at most 42.7 of the port's 64 bytes a cycle, and
       requests issued only into free FIFO space need read data back within
       64 cycles.
     - high
     - Two landing registers a lane, and requests issued up to ten beats
       ahead.  Ten beats are 80 cycles of a beat's round trip, of which 16
       are the engine's own, so they cover a read latency of 64 cycles at
       the pins (corrected by finding NP-1).
     - testbench run incompressible at the stated latency
   * - DR-12
     - A beat launched on a credit just before the switch arrives while
       neither side of the switch is enabled and is lost.
     - high
     - As DR-10.
     - testbench run clock_switch; Murphi message model (C10)
   * - DR-13
     - Macros with west-edge pins and M4 stripes can only be R0 or MY, so
       their pins cannot face the lane logic, and the 46.8 um reorder
       buffer macros do not fit a 45 um south band.
     - high
     - Lane macros in two tiers as mirrored pairs with a 4 um channel on
       each pin edge; a taller south band with the reorder buffer and
       matcher at the east end.
     - floorplan check, 17 items passed on run place-6; layout picture of
       place-6
   * - DR-14
     - About 18,700 scan flops take 71% of a cell budget of 0.12 um2 a
       cell, so the outline would start at 61%.
     - medium
     - The outline is derived from the synthesized cell area at 58%
       starting utilization.
     - run place-6 floorplan (12,283 um2 of cells and 9,947 um2 of macros,
       core 277.0 x 138.5 um at 57.9%)
   * - DR-15
     - Stage and port budgets used flop figures faster than the library
       and left out skew, so a stage had 540 ps on paper and 445 ps in
       fact.
     - medium
     - Budgets restated from the library; LVT flops by default and SLVT
       on the hardest paths within the 35% cap.
     - placed timing, closed (run route-18: fast mode +22.6 ps with ideal
       clocks, after -46.3 ps on route-17); SLVT share 6.0% on route-18
   * - DR-16
     - Requests queued in intake ahead of slot allocation, and those that
       the two-cycle ready latency still lets in, were not counted against
       the 64 fill slots.  Testbench runs multi_demand and backpressure
       saw 70 outstanding demands.
     - high
     - Intake counts every queued or still possible request as a demand
       against the 64 slots before it raises ``req_ready`` (commit
       ad8aeb9).
     - testbench runs multi_demand and backpressure
   * - DR-17
     - The lane synthesized to 16,012 cells against the plan's 8,000, so
       the engine could not come near 80,000 cells at any lane count.
     - medium
     - One byte rotator for literal and match data, reads of the line
       assembly register in place of the recent-byte register, and clock
       gates on the landing and output registers cut the lane to 10,031
       cells (commit ad8aeb9).
     - runs trial-full-4 to trial-full-8; lane unit testbench
   * - DR-18
     - By the plan's rule ``LANES`` is 4 (78,494 cells, run trial-full-4),
       and four lanes produce at most 500 staging lines per 1,000 cycles
       against the required 900.
     - high
     - The sustained rate is stated per lane, as the requirements state
       it: 7.2 bytes a cycle on incompressible pages, page changes
       included.  The next-page entry of second-review case 4 closes the
       gap between pages (see Next-page entry review).
     - testbench run incompressible, 7.63 bytes a cycle per lane at a read
       latency of 64 cycles (commit 739ecf1), against 6.45 before the entry
   * - DR-19
     - Under ``test_mode`` the core runs on LCLK, but ``clksw_sel`` kept
       showing MCLK when the engine had been on MCLK, and the engine would
       have returned to MCLK when ``test_mode`` fell.
     - medium
     - The switch clears its select, target and busy registers while
       ``test_mode`` is high (commit 755a01e).
     - clock-switch test, test-mode case

Second review
-------------

A second review worked six further cases through the plan and the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 14 26 18

   * - Case
     - Failing case
     - Outcome
     - Fix or reason
     - Covered by
   * - 1
     - A line that several slots wait on is stored at the oldest of them.  Slots
       free in arrival order, so the oldest slot is reused while a later
       slot still points to its entry.
     - fixed
     - The line is stored at the youngest waiting slot.
     - testbench runs multi_demand and fill_ring; Murphi pipeline model (C5)
   * - 2
     - The return order of read data was undefined, so a lane could not
       tell a late beat from a wrong one.
     - fixed
     - The interface requires in-order return within each lane, and a beat
       out of order ends the page with a read-data error.
     - testbench run errors for the interface rule; a beat with a wrong
       tag is not yet sent by the testbench
   * - 3
     - The memory PLL drops ``mpll_locked`` and stops MCLK at once, while a
       switch toward MCLK that was already decoded is still running.
     - fixed
     - ``mpll_locked`` must fall at least 8 LCLK cycles before MCLK stops
       (interface specification, Clock switch).
     - clock-switch test, lock-race steps with the packet from 4 LCLK
       cycles before to 12 after the lock falls (commit 755a01e)
   * - 4
     - A lane is idle for a DRAM read latency between pages, so 900 lines
       per kcycle are out of reach.
     - fixed
     - A next-page entry per lane fetches the next page's first beats
       while the current page decodes (commit 9d95455).
     - testbench run incompressible (see DR-18 and the next-page entry
       review)
   * - 5
     - The head demand's line has no priority in the crossbar and can wait
       behind staging-only lines at every merge.
     - fixed
     - The head lane and line are sent to every merge, which passes the
       head's line first.
     - testbench run same_cycle (``fill_latency_cycles`` of 6, commit
       ad8aeb9)
   * - 6
     - Scan data controls the clock switch, so a shift pattern can switch
       the core clock during test.
     - fixed
     - ``test_mode`` forces LCLK through an unscanned path, and the
       synchronizer flops are not scanned.
     - clock-switch test, test-mode case, which found ``clksw_sel`` left
       at 1 under ``test_mode`` (now cleared).  The unscanned flops are
       listed by the scan step of the flow.

Model checking of the matcher added one rule to the plan: a demand that
needs a read of the matcher macro is held at the matcher's input while a
lookup or a pending write holds the port (specification, Matcher).  It
changes no unit boundary, and intake counts the held demand against
``req_ready``.  The change of ``LANES`` from the planned 8 to 4 and the
smaller lane changed no unit boundary either, and DR-17 and DR-18 record
them.

Next-page entry review
----------------------

The next-page entry changes who owns a lane and a beat, so its
specification was reviewed in the same way before its RTL, against the
requirements and the changed specification alone.  The review worked 34
cases through it and found the ten faults below.  The fill-order model,
extended with the entry, found two more (C13 and C14, specification, Model
checking).  NP-11 is a fault of release 1.0.1 that release 1.1 fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - NP-1
     - A beat holds one of the lane's ten window places from its request
       until it has left the lane, which is the read latency plus 16 of
       the engine's own cycles.  At the stated 80 cycles an incompressible
       page takes at least 598 cycles, 6.85 bytes a cycle against 7.2.
     - high
     - The window stays at ten beats, as the landing registers and FIFO
       hold.  The design point is restated as a read latency of 64 cycles
       at the pins (46 ns in fast mode), and the rate above it is stated.
       The credit now returns as a beat's first word enters the FIFO, and
       the space as its last word leaves it.
     - testbench run incompressible at 64 cycles, which fails below 7.2
       bytes a cycle per lane: 7.63 (commit 739ecf1)
   * - NP-2
     - A page without beats (``clen`` of 0 or above 4352) never has a first
       beat, so fetch would never begin the page after it, or would mark a
       late beat of the page before as that page's first.
     - high
     - A page without beats opens no boundary and leaves fetch's count of
       the last page with beats as it was.
     - testbench run errors (model cases C14, C18 and C23); lane unit
       testbench
   * - NP-3
     - A demand waiting in the decision stage for a page held as a next
       page holds every request behind it, and a ``CLOCK_SELECT`` behind it
       would miss the switch's bound of 8 LCLK cycles.
     - high
     - ``CLOCK_SELECT`` is taken from the port flop and never waits in the
       queue.  A ``LANE_ENABLE`` write that would disable every lane is
       ignored from release 1.1 (NP-11).
     - testbench run clock_switch, with ``CLOCK_SELECT`` right behind a
       second demand for a held page
   * - NP-4
     - The lowest-numbered busy lane took every next page, though it may
       end last, and a second demand for a held page then stalls intake
       while other lanes are free.
     - medium
     - A next page goes to the lane whose current page became current
       first.  The stall of intake behind a second demand for a held page
       is kept and its cost is stated in the specification.
     - testbench runs backpressure and multi_demand (C34)
   * - NP-5
     - After a staging stall the lane could start the next page and finish
       its line 0 before the switch lets it out, and the held head demand
       would fill 10 to 12 cycles after its last byte.
     - medium
     - The lane withholds the chunk that would complete a line of the new
       page, not the finished line, until the switch, so the head latency
       of 8 cycles holds.
     - testbench run multi_demand, held demands at the head of the fill
       order (C20, C21)
   * - NP-6
     - Nothing ordered the first read request after reset against the fall
       of ``rdat_flush``, and a beat launched as ``rst_n`` falls could earn
       a credit after the release.
     - medium
     - No read request and no credit while ``rdat_flush`` is high, which
       fetch asserts, and a beat that arrives while it is high is dropped
       without a credit.
     - testbench run reset, with a beat launched as ``rst_n`` falls and a
       request for a former next page first after the reset
   * - NP-7
     - A read tag with a wrong lane field sends the beat to another lane,
       whose credits then overrun.
     - medium
     - The interface requires the sender to return the lane field of the
       request.  Only the beat field and ``rdat_error`` are checked.
     - none at the ports, since such a beat is outside the interface; the
       testbench's wrong-tag cases change the beat field only
   * - NP-8
     - Whether the held demand's slot counts as a slot waiting on the lane
       was not said.  If it did, the switch would never fire.
     - low
     - The held demand's slot stays free in the reorder buffer until the
       switch, so it never waits on the lane.
     - testbench run multi_demand, a held demand at the head with no other
       fill outstanding
   * - NP-9
     - ``head_*`` was undefined while the head slot is a held demand, so the
       old page's line of the same number might take the head bypass.
     - low
     - ``head_valid`` stays low while the head slot is free, which it is
       until the held demand is registered at the switch.
     - testbench run multi_demand (C20, C21)
   * - NP-10
     - Two figures for the time from a page's end check to the next page's
       first token disagreed.
     - low
     - The figure is taken once from the lane unit testbench.
     - lane unit testbench, pages back to back
   * - C13
     - A page could become the next page of a lane that had not yet
       started the page it was last given.
     - high
     - A lane takes a next page only once it has started the page it was
       last given.
     - fill-order model; testbench run multi_demand (C13, C22, C32)
   * - C14
     - After a page without beats, fetch marked a late beat of the page
       before as the new page's first.
     - high
     - As NP-2.
     - fill-order model; testbench run errors (C14)
   * - NP-11
     - A ``LANE_ENABLE`` write of 0 is taken, and the next demand for a new
       page waits in the decision stage for good.  The write that would
       enable the lanes again waits in the queue behind it with every later
       request, so only ``rst_n`` recovers the engine.
     - high
     - A ``LANE_ENABLE`` write whose bits ``LANES``-1:0 are all 0 is
       ignored.  Release 1.1 makes the change as an ECO on the layout of
       release 1.0.1.
     - testbench run ``+test=lane_errors,lane_guard +seed=1``, whose
       lane_guard part ends at the watchdog on the RTL of release 1.0.1;
       fill-order model tests

DDR5-6400 grade review
----------------------

The DDR5-6400 grade (specification, Speed grades) was reviewed before
its layout in the same way, against the requirements and the grade's
plan alone.  The clock switch was worked through in both directions at
the new clock ratio and needs no change.  The review found the three
faults below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-01
     - At 1.6 GHz the lanes' cover of 64 cycles at the pins is 40.0 ns,
       against 45.7 ns at 1.4 GHz.  A memory side that keeps the 45.7 ns
       takes about 73 cycles, beyond the cover.  The testbench returns
       reads after 64 cycles, so with the RTL unchanged it repeats
       release 1.1's rate cycle for cycle and cannot show the loss.
       The review counted 8 of the engine's own cycles and put the cover
       at 72 cycles, one short of 73.  With the 16 of NP-1 it is 64,
       nine short.
     - medium
     - The specification states the cover of each grade in cycles and
       nanoseconds.  The grade's rate is judged at the testbench's design
       point of 64 cycles, and its rate at its own read latency is listed
       as not measured.  A testbench setting for that latency and a
       deeper input buffer are later changes.
     - the derivation in the specification, Speed grades; the open item
       in the README and in ``signoff/pending``
   * - GR-02
     - Fast-mode port budgets scaled with the period, to the alternate
       mode's share of it (45%, 40% and 50% of 0.625 ns, so 281.25, 250
       and 312.5 ps), take time from the neighbours, whose paths and the
       parent's wires do not shorten.  A neighbour's ``fill_`` path of
       340 ps, within the 355 ps that the requirements allow, fails at
       the parent by 27.5 ps while both blocks pass their own sign-off.
     - medium
     - The fast-mode budgets stay at 320, 285 and 355 ps, and the
       block's own port paths take the whole shortening of the period.
     - sign-off's port audit on the grade's configuration
       (``signoff/kerava_pfe_6400.toml``) in the grade's release run, signoff-9
   * - GR-03
     - The outline is fixed with the abstract, and it holds release
       1.1's netlist at 58.07% (run signoff-7).  The cell check allows the starting
       utilization about 0.12 points from 58%.  A netlist synthesized at
       the shorter period and 5% larger would start at about 61%
       (58.07% x 1.05).
     - low
     - The grade starts from release 1.1's synthesized netlist and gains
       its speed in the layout flow.  A synthesis at the new period is
       used only if its cell area stays within the check's tolerance.  If
       the grade cannot close so, a larger outline is agreed with the
       parent, and the utilization target is not raised.
     - the starting-utilization check on the grade's floorplan (``make
       grade-floorplan-check``) and in the grade's release run, signoff-9
