CI check through routing
========================

Commit 5aa00f3 was cloned afresh and taken through the steps of
``make ci`` with an empty home folder, as CI runs them (run ci-5aa00f3).
It was the first run after the M8 and M9 straps were given 1.2 um between
VDD and VSS, where route-4 had left 26 spacing markers beside wires over
1 um wide (the kit asks 1.0 um there).

.. list-table::
   :header-rows: 1

   * - Check
     - Route-4 (RTL of 2bc650b)
     - ci-5aa00f3
   * - router violations
     - 26 (M8 and M9 supply straps)
     - 0
   * - fast setup at SS (ps)
     - -28.0
     - -176.1
   * - hold at FF (ps)
     - -26.6
     - -20.1

Every fast-mode setup miss after routing lies on the clock switch's own
registers and the reset synchronizers:

.. code-block:: text

   -176.1  u_reset_mclk.second -> u_clock_switch.mclk_on   recovery, half cycle
    -96.8  u_reset_lclk.second -> u_clock_switch.lclk_on   recovery, half cycle
    -94.7  ... -> u_reset_core.second

The tree builder delays the direct sinks of ``mclk`` and ``lclk`` (the
synchronizers and reset synchronizers) through a chain of 15 buffers, about
384 ps, to match the core tree behind the switch, while the switch's
falling-edge enable registers sit near the root.  The half-cycle recovery
paths between them then miss.  The cause is the tree's topology at the
switch, not the logic; the fix (keeping the source-clock sinks at the root,
or balancing them apart from the core tree) belongs to the clock-tree stage
and has not been made.  Hold misses by 20.1 ps at FF because the routed
tree comes out later than its estimate and no hold repair runs on the
routed database yet.

The early sign-off run of commit f61830e had found 412 scan inputs behind
the clock gates timed in no mode, because ``scan_en`` held at 1 in shift
mode stops the timer at every gate.  Shift mode now holds the final mux's
select pins instead; the early run of 5aa00f3 gives ``scan_en`` its input
delay in shift mode.  The equivalence proof ended with no answer after its
1,800 s budget on the synthesized netlist as on the placed one.
