First whole sign-off run
========================

Run signoff-1 is ``signoff run signoff/kerava_pfe.toml`` in full, with
``-j 6 --record``, on the routed layout of commit e602cd4 (route-9: RTL of
e0e7037, 81,941 cells after synthesis, 24 memories), in the modes
``fast``, ``alternate`` and ``shift`` at the slow, typical and fast
corners.  The command exported the layout into its own folder when it
started; the flow's build folder was rebuilt later during the run, which
the run did not read again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or failing item
   * - lock, design
     - pass
     -
   * - bench, coverage
     - pass
     - 17 of 17 and 3 of 3 items
   * - mutants
     - pass
     - 4 survivors, below
   * - gatesim
     - pass
     - 24 of 24: synthesized and final netlist, three random starts and all
       ones
   * - size, placement, macros, grid
     - pass
     -
   * - structure
     - fail
     - ``req_data[8]`` and ``[9]`` unread; 16 nets with drivers that can
       fight (``scan_out[0]`` to ``[15]``)
   * - crossings, rtl, equiv
     - pass
     - compared with ``scan_en`` at 0
   * - corners, parasitics, electrical
     - pass
     -
   * - slack
     - pass
     - 72 of 72 items, setup and hold in every mode and corner
   * - power
     - pass
     - 5 of 5 items
   * - ir
     - fail
     - 4.34% on VDD and 4.36% on VSS against 3%
   * - routing, drc, lvs
     - pass
     - DRC on 87 of 435 windows; markers of the 14 rules that stock blocks
       also break are not judged
   * - antenna, frozen, rebuilt
     - not applicable
     - no antenna rules in the kit; nothing frozen or rebuilt

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 132 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": req_data[8], req_data[9]
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   PASS  slack        72 of 72 items passed, 1557 s
   FAIL  ir           0 of 2 items passed, 3682 s
           fail drop/VDD: 4.3394 % (at most 3), 30.4 mV at g_lane[2].u_lane.u_fifo.u_macro (158.07, 89.52)
           fail drop/VSS: 4.361 % (at most 3), 30.5 mV at g_lane[2].u_lane.u_fifo.u_macro (158.07, 89.52)

Structure
---------

``req_data[9:8]`` are reserved in both request packets of the interface
specification and are now listed as unread inputs with that reason.  The
scan stitch had taken each ``scan_out`` port off its tie cell but left the
buffers that synthesis had put behind the tie, and their nets kept the
port's name in the DEF, so the layout read as two drivers on the port.
Commit ad2380b removes the whole unloaded cone; ``--only structure`` then
passes on route-11 (7 of 7 items).

IR drop
-------

The standard cells drop at most 12 mV (1.7%); the drop above the limit lies
only at the memories, worst at the FIFO memories of the lanes.  Sign-off
counts each memory at its own Liberty power, about 7.3 mW for every one of
them, and adds the specification's ``macro_mw`` on top, so the FIFO memory
of lane 2 draws 9.76 mW in the analysis.  The requirements count a window
memory at 1.5 mW and every other memory at 2.5 mW, so the locked limit, as
sign-off reads it, counts the memories at four to six times that.

A second grid with M5 straps at a pitch of 1.35 um over the memories
(route-12, not kept) took the memory drop below the limit on VSS, and VDD
fell to 4.21% at a cell row beside the reorder-buffer memories, where
pdngen had removed the rail vias that the memory grid's halo covered
(PDN-0195, at y = 72.6 um).  A third grid lays the close M5 straps over
each memory's supply pins alone (``-grid_over_pg_pins``), which removes no
via; on that layout (route-13, commit 2b68087) ``--only power,ir`` passes
with 2.44% (17.1 mV) and 267.5 mW.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1587 s
           fail pending/*: nothing fails under the pending row kerava_pfe:ir: remove the row
   figures: power_mw=267.5 ... ir_drop_pct=2.441 ir_drop_mv=17.087

Sign-off still counts each memory at its Liberty power with the
specification's figure added, as above.

Mutant survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why no run sees it
   * - ``pfe_fetch.sv:344``, bit 2 of ``arrival_lane`` stuck at 0
     - at four lanes the lane number never sets bit 2
   * - ``pfe_xbar.sv:198``, bit 2 of a quad's ``line`` inverted in the head
       compare
     - at four lanes the second quad holds no lane, so the row picks quad 0
       whenever it is valid, with or without a head hit
   * - ``pfe_rob.sv:228``, ``ram_enable`` held at 1 after its clear
     - an extra read of the memory returns data that no slot takes
   * - ``pfe_lane.sv:534``, ``move`` stuck at 0 in ``buffer_room``
     - the buffer then reports less room and the lane's input only slows

None of the four changes what the outputs carry at four lanes: two are dead
at four lanes, one adds a read that nothing takes, and one only slows a
lane's input, which the bench measures but does not bound.  No bench case
was added; at eight lanes the first two would be live.

Audit time-out
--------------

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ended in an error:
the timer's audit of every port in fast mode at SS had not finished after
its 60 minutes (the earlier partial timing run on route-5 showed about two
seconds a port over some 2,400 ports).  They have no verdict on this
layout.  The configuration now sets ``patience = 3``, which triples every
time-out.  ``goals`` failed on the sustained rate alone (289 lines per 1,000
cycles against 900), and ``record`` wrote the run's figures to
``runs/signoff.csv``.

.. code-block:: text

   ERROR clocks       0 of 1 items passed, 8815 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_lines_per_kcycle: 289 (at least 900)
   figures: ... synth_cells=81917 core_area_um2=38820 cell_area_um2=16388 power_mw=267.86
            setup_slack_ns=0.012701 hold_slack_ns=0.002516
   SIGNOFF FAIL kerava_pfe (not signed off): 21 passed; failed: structure, ir, clocks, sdc,
            constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Later layouts
-------------

Route-11 (commit 2e5208f) was judged
by ``--only slack,electrical`` and ``--only structure,crossings``: slack 72 of
72 (setup +15.2 ps, hold +2.9 ps), electrical 19 of 19, structure 7 of 7 and
crossings pass.  Route-13 (commit 2b68087, the layout that ``make ci`` now
rebuilds) passes slack 72 of 72 (setup +9.6 ps, hold +2.2 ps), electrical,
structure, power and ir (2.44%).
