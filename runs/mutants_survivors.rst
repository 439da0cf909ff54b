Mutant survivors of signoff-2
=============================

Sign-off's mutants check in run signoff-2 (commit 1badaf0, whose RTL and
testbench equal those of commit 739ecf1) drew 50 mutants and passed with
six survivors.  Each survivor was applied by hand to a copy of the RTL in
the build folder, one at a time behind a run-time switch, and the
testbench was run on it under the conditions of sign-off's mutant runs:
RTL assertions left out (``--no-assert``), registers started at all ones
(``--x-initial unique``, ``+verilator+rand+reset+1``) and, except in run
mut-s5, the read monitor bound inside the design left out.  The mutated
copies were never committed.

Three of the survivors keep a lane from being freed, and a new check now
catches them at the ports.  Two change no port under the interface
specification, and one changes only the reorder buffer's macro pins in
reset.  These three stay listed below with their reasons.

The new check
-------------

A lane is freed once its page has ended, its beats and credits have
returned and no demand waits on it (interface specification, Where
requests meet).  A page stays resident only until its lane is freed, and a
demand for a page that no lane holds starts it in the lowest-numbered
free, enabled lane.  At the end of the workload, errors, reset and
lane_errors runs the testbench now waits until it is idle, enables every
lane, and demands the last page of each lane again, lane 0's first.  Each
page must be fetched once more, and the page of lane *n* must go to lane
*n*.  A lane that was not freed still holds its page, which gets a replay
and no fetch, or it takes one of the pages as its next page.  Where a
lane's last page ended in error, a new page stands in for it.

The check adds 1,031 to 1,080 cycles to each of the four runs.  On the
RTL all 12 runs pass with seeds 1 to 8, and with seed 1 they took
10,099 ms together against 8,587 ms before (``make bench``, run
mut-bench-1 at commit 9bb569a and run mut-bench-2 at commit 045a8e6, on a
shared machine).  Sign-off's bench and coverage checks pass at commit
045a8e6 (run mut-so, ``--only bench,coverage``): 17 of 17 bench items,
12.9 s for the 12 runs with 1.75 s the longest, and 98.86% of lines and
98.89% of branches covered.

.. list-table:: Cycles of the runs that gained the check (seed 1)
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - mut-bench-1
     - mut-bench-2
   * - workload
     - 15,530
     - 16,585
   * - errors
     - 53,074
     - 54,154
   * - reset
     - 11,281
     - 12,312
   * - lane_errors
     - 29,747
     - 30,821

Survivors now caught
--------------------

``pfe_fetch.sv`` line 297, the credit term inverted in the count of
unreturned beats.  The count then rises by one for a grant in a cycle
with a returned credit, and falls for a credit without a grant, so after
a page of *N* beats with *k* such coincidences it holds 2\ *k* - *N*
(modulo 16) instead of 0.  ``fetch_idle`` stays low, and the lane is
freed only when the count happens to pass through 0.  Sign-off's record
names no lane, and the loop is unrolled before the draw, so the mutant
lies in one lane's copy.  On lanes 0 to 2 the existing runs already
fail (lane_errors then misses a read-data error fill on a later lane, and
on lane 0 the errors run also sees a page go to a disabled lane), so the
survivor is taken to be lane 3's copy, which no existing run saw.  The
check was run on all four copies.

``pfe_lane.sv`` line 1274, ``~a_valid`` inverted in ``lane_quiet`` of lane
2, and line 80, ``rst | start_valid | beat_valid`` inverted in
``lane_wake`` of lane 2.  Besides moving the clock gate's enable, both
hold ``lane_idle`` low: the first because ``lane_quiet`` then needs a
chunk in the window read stage, which a quiet lane never has, the second because the inverted term wakes the lane
in nearly every cycle and ``lane_idle`` takes ``lane_quiet`` only without a
wake.  Lane 2 is then never freed.  The RTL's assertion that
``lane_idle`` implies ``lane_quiet`` catches the first mutant, but the
mutants check runs without assertions.

.. list-table:: Runs that fail on each mutant, before (run mut-s5, testbench of commit 9bb569a) and with the check (run mut-s4, commit 045a8e6)
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant
     - Before
     - With the check
   * - fetch 297, lane 3
     - none
     - workload, errors
   * - fetch 297, lane 0
     - errors, lane_errors
     - errors, reset, lane_errors
   * - fetch 297, lane 1
     - lane_errors
     - errors, reset, lane_errors
   * - fetch 297, lane 2
     - lane_errors
     - workload, errors, reset, lane_errors
   * - lane 1274, lane 2
     - none
     - workload, errors, reset, lane_errors
   * - lane 80, lane 2
     - none
     - workload, errors, reset, lane_errors

The first failure of the lane 3 copy in the workload run, and of lane
2's wake mutant in the same run::

   BENCH FAIL t=11844.189 ns cycle 16567: page 63, demanded after the bench went idle, was fetched 0 more times and last on lane 3, expected once on lane 3, so a lane was not freed
   BENCH FAIL t=11856.327 ns cycle 16584: page 60, demanded after the bench went idle, was fetched 0 more times and last on lane 2, expected once on lane 2, so a lane was not freed

With no mutant on, both builds pass all 12 runs.

Survivors that remain
---------------------

``pfe_fetch.sv`` line 417, bit 2 of the arriving beat's lane stuck at 0
in ``beat_valid``.  Fetch issues tags whose lane field is 0 to 3, so bit 9
of ``rdreq_tag`` is always 0, and the sender must return every tag
unchanged.  Only a beat with a wrong lane field sets the bit, and the
interface specification leaves such a beat unhandled (Read requests and
read data), so no stated rule can catch the mutant.

``pfe_xbar.sv`` line 198, bit 2 of the head line inverted in the row
stage's head match for quad 0.  With four lanes the second quad has no
lane, so the row stage takes quad 0 whenever it is valid, with or without
a head match, and the mutant changes no output at all.  The head line
still takes the crossbar's head priority at the quad stage, the only
merge that four lanes have.

Both were shown equal to the RTL with Yosys's equivalence passes
(``equiv_make``, ``equiv_simple``, ``equiv_induct``), unit by unit with
``LANES`` = 4, the crossbar's clock gate cell modelled as an AND gate and
the fetch unit's assertions removed (run mut-proof):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Proof
     - Result
   * - fetch unit, ``rdat_tag[9]`` held at 0
     - 3,280 of 3,280 points proved, every output and register
   * - fetch unit, ``rdat_tag[9]`` free
     - 8 points unproved (``beat_valid``), as expected
   * - crossbar, ``LANES`` = 4, the mutated net left out
     - 7,568 of 7,568 points proved
   * - crossbar, ``LANES`` = 8
     - ``row_pick`` unproved, since there the match decides between the
       quads

``pfe_rob.sv`` line 228, ``ram_enable`` held at 1 in reset.  Both
reorder buffer macros are then read in every cycle of reset.  The read
data enters a read buffer only on ``read_return``, which is cleared in
reset and rises only after a read chosen after reset, so no port changes
in any cycle, and no check at the ports can catch the mutant.  The read
monitor bound to the macros in ``make bench`` (``tb/pfe_tb_rob_reads.sv``)
catches it in every run (run mut-s5).  Sign-off's bench must stay at the
ports, so the monitor can count only as an extra bench, which the
mutants check takes and a release does not.  That is the right place for
it: one short run of the testbench with the monitor bound is enough,
because every run starts in reset.  Such an extra bench has top
``kerava_pfe_tb``, the four testbench files and
``tb/pfe_tb_rob_reads.sv``, and one run, ``+test=demand_timing +seed=1``
(1,569 cycles).  Commit f1b7d1e adds that entry to sign-off's
configuration.  At a release the entry does not count, so there the
mutant stays a survivor.

.. list-table:: Survivors that remain
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - fetch 417
     - needs a beat whose tag names a lane above 3, which breaks the
       interface; proved equal to the RTL for every legal tag
   * - xbar 198
     - equal to the RTL with four lanes (proved)
   * - rob 228
     - changes only the reorder buffer macros' pins in reset; caught by the
       read monitor, which sign-off takes as an extra bench outside a
       release (commit f1b7d1e)

Run mut-main
------------

Run mut-main is ``signoff run --only bench,coverage,mutants --record`` on
commit f1b7d1e, with the lane-freeing check and the extra bench.  Bench
passed 17 of 17 items, and coverage reached 98.9% of lines and of
branches with the design's own bench alone.  The mutants check caught 28
of the 30 mutants drawn over all modules (93.3%, against 85%) and 20 of 20
in control logic.  With the design's own bench alone, which is what binds
at a release, the first figure is 27 of 30 (90.0%).  The two survivors
are the ones proved equal to the RTL above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 925 s
           note: survivor 0 (all): rtl/pfe_fetch.sv:417: u_fetch.arrival_lane[2] stuck at 0 in 'arrival_lane == 3'(lane)', ...
           note: survivor 5 (all): rtl/pfe_xbar.sv:198: u_xbar.g_quad[0].g_used.line[2] inverted in 'head_line == quad_line[quad]', ...

The lane-freeing check added 1,055 cycles to the workload run, so
``bench_cycles`` moved from 15,530 to 16,585, and the run renewed that
figure in ``runs/signoff.csv``.  Gatesim, which runs the changed
testbench on the synthesized and the final netlist, was not part of this
run.

Run mut-room: the input buffer's room
-------------------------------------

Signoff-1's survivor in ``pfe_lane.sv``, ``move`` stuck at 0 in the
update of ``buffer_room`` (now line 671), only slows a lane's input.  The
incompressible run now fails when the rate per lane misses the goal, and
run mut-room shows that it catches this mutant: the line was changed to
``buffer_room <= 1'b0 ? ... : (merged_count <= 5'd16)`` in a copy of commit
46b87c1 and ``make bench-incompressible`` was run on it::

   FIGURE incompressible_bytes_per_cycle_per_lane 5.17
   BENCH FAIL t=5828.739 ns cycle 8142: incompressible_bytes_per_cycle_per_lane 5.17 at a read latency of 64 cycles, below the goal of 7.2
   BENCH FAIL t=5828.739 ns cycle 8142: lane 0 decodes incompressible pages at 5.16 bytes per cycle, below the goal of 7.2
   BENCH FAIL 5 errors

Each lane falls from 7.60 to 5.16 bytes per cycle.
