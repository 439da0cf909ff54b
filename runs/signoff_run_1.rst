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
(PDN-0195, at y = 72.6 um).  The grid of the kept layout is the first one.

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
     - not explained yet; the head line's bit 2 must differ from the
       quad's in a cycle where only the head hit decides the order
   * - ``pfe_rob.sv:228``, ``ram_enable`` held at 1 after its clear
     - an extra read of the memory returns data that no slot takes
   * - ``pfe_lane.sv:534``, ``move`` stuck at 0 in ``buffer_room``
     - the buffer then reports less room and the lane's input only slows

The xbar survivor needs a bench case, which has not been written.

Still running and not judged
----------------------------

The checks ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``goals``, ``faults``, ``levels`` and ``record`` come after the timer's
audit of every port, which takes over an hour in each mode on one core.
