Run route-18: setup repair at placement
=======================================

Route-17 and the layouts before it repaired setup only from the clock tree
on, so fast mode after placement, with ideal clocks, read -46.3 ps (the
placed check's report: ``worst slack max -46.25``, ``tns max -664.49``).
The worst path ran from ``g_lane[1].u_lane.lane_phase`` to
``g_lane[1].u_lane.frame[39]``: 100.9 ps of logic, 423.1 ps in 11 buffers
and 122.5 ps of wire over 288 um, since ``lane_phase`` enables the 29
endpoints of the frame across the lane.  The next was lane 3's
``drain_word[0]`` to ``landing_read_sel`` (-39.8 ps, 623 um of wire for
257 um of distance).  The design's register stages had not changed; the
paths missed because the placement had only the electrical repair
(``repair_design``) before the placed check.

Commit 17883c5 adds a setup repair (``repair_timing -setup``) to the
placement stage, after the electrical repair and before detailed
placement.  Route-18 is the layout that it gives, built by ``make final
gds`` at 8 threads from the synthesis of route-17 (same RTL, same
constraints, same floorplan line).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route-17
     - route-18
   * - fast mode after placement, ideal clocks
     - -46.3 ps
     - +22.6 ps
   * - alternate mode after placement, ideal clocks
     - 
     - +182.4 ps
   * - global route, edges over the adjusted capacity
     - 25
     - 11
   * - router violations
     - 0
     - 0
   * - skew at SS / FF, fast mode
     - 56.6 / 50.1 ps
     - 56.8 / 47.3 ps
   * - insertion at SS, fast / alternate
     - 377.5 / 379.6 ps
     - 368.5 / 368.2 ps
   * - setup at SS, fast mode, flow's extraction
     - +12.0 ps
     - +3.9 ps
   * - hold at FF, flow's extraction
     - +12.1 ps
     - +12.1 ps
   * - sign-off's setup and hold (slack check, 72 of 72 items)
     - +17.0 / +6.8 ps
     - +9.5 / +8.3 ps
   * - power on the workload
     - 273.7 mW
     - 271.7 mW
   * - cells on the routed layout, SLVT share
     - 109,522, 6.1%
     - 109,817, 6.0%

The figures of route-18 come from ``make final gds check-clock-tree
check-cells check-routed`` (placed slack from ``make timing``) and from run
record-18 (``signoff run --only bench,size,placement,slack,power,routing
--record``), which renewed ``runs/signoff.csv``.

The placed repair gave 601 buffers and resized cells across the design.
The clock tree is 9 to 11 ps shallower, which takes the insertion margin
from 0.4 ps to 11.5 ps, and global route has fewer edges over the reserve.
Setup at SS after the routed repair is thinner: the worst path on the
flow's extraction is now in the fetch unit, ``page_upper[2]`` to
``page_upper_next[37]`` (18 gates, +3.9 ps), and sign-off's worst is
``u_matcher.replay_read[0]`` to lane 3's clock gate enable (+9.5 ps).  Both
meet; the routed repair's margin of 5 ps is not reached on the flow's
extraction.

The equivalence proof of the routed netlist against the RTL passes on
route-18 (``make equiv``, 80 s), and every hand-off view check passes
(``make handoff-views handoff-check``: the abstract is unchanged, the six
timing models were rebuilt in commit 7320cbb).

The CI rehearsal of commit 0ab9257 then failed the floorplan check on
route-18's placement::

   FAIL scan chains: 6 of 16 chains whole, 19665 of 25197 scan flops, lengths 297 to 1575
   FAIL chain balance: longest minus shortest 1278

The chains were whole, but the check's trace followed only buffers.  The
placed repair feeds some scan inputs from the output of a logic inverter on
the previous flop's QN through a second inverter (lane 1's ``in_count[0]``
to ``d_src[10]``, for example), which keeps the link's polarity.  Commit
46b87c1 lets the trace cross inverters and fail a link through an odd
number of them.  On route-18's placement with lane 1's ``d_src[10]`` scan
input moved onto the middle net of such a pair it gives ``FAIL scan link
polarity: 1 links through an odd number of inverters``, and route-17's and
route-18's placements pass with 16 chains of 1,574 and 1,575 flops.
