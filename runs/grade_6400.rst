Runs grade-1 to grade-5: the DDR5-6400 grade
=============================================

The DDR5-6400 grade is release 1.1's design laid out again with MCLK at
0.625 ns (specification, Speed grades).  It starts from the patched copy's
synthesized netlist (83,738 cells, 22,689.3 um2 of cells), on the same
floorplan and macro placement as route-18, and the flow's stages run with
``GRADE=6400`` in ``build/kerava_pfe_6400`` (``make grade-final``).

Starting point
--------------

Release 1.1's layout timed at 0.625 ns (run before-6400, sign-off's slack
check on the lane-guard ECO's final DEF with the grade's configuration)
misses setup in fast mode at SS on 1,705 of 53,728 register endpoints,
and 11 ``stg_`` outputs miss their budget::

   fail setup/fast/SS: -0.076772 ns, u_matcher.replay_read[0]$_DFF_P_/QN to
     g_lane[3].u_lane.u_clock_gate.u_cell/ENA; 1705 of 53728 endpoints miss, by 35.47 ns in all
   fail output_setup/fast/SS: -0.033829 ns, u_stage.stg_data[375]$_DFF_P_/QN to stg_data[375];
     11 of 1170 endpoints miss, by 0.1459 ns in all

Hold (+8.3 ps at FF), alternate mode (+147.7 ps at SS) and shift mode
pass there.

Runs
----

Grade-1 takes the flow's settings of the DDR5-5600 grade as they stand.
After placement one endpoint misses (-67.4 ps, lane 1's window 2 write
address through five buffers), and the clock tree and routed repairs
close the rest: the flow's extraction reads +3.2 ps of setup at SS and
+12.1 ps of hold at FF, and sign-off's slack check (run g1-slack) +14.3 ps
and +8.8 ps, 72 of 72 items.  Every own check passed on it.  Its hand-off
check (run handoff-9) failed the model comparison on hold in every mode:

.. code-block:: text

   FAIL slack model_fast_ss hold: -166.39 ps against -233.99 ps (+67.60, tolerance 5)
   FAIL slack model_fast_ff hold: -117.84 ps against -167.02 ps (+49.18, tolerance 5)
   FAIL slack model_shift_ss hold: -136.38 ps against -204.53 ps (+68.15, tolerance 5)

The setup repair had drawn the buffers of the ``req_`` inputs toward the
intake's logic: ``req_valid``'s first buffer stood 98 um from its pin, the
farthest 127 um, and 188 inputs carried over 3 fF (22 fF at most, against
1.3 fF for ``req_valid`` in release 1.1).  A Liberty model lumps that wire
on the pin, so the parent's driver and the hold constraint behind it read
68 ps better than the flat block.

Grade-2 marked the buffers that ``buffer_ports`` places at the pins with
``set_dont_touch``.  The repair kept them and put new buffers between the
pins and them, again up to 127 um away, so the run was stopped after the
clock tree.  Grade-3 gives every port a buffer of its own with the layout
tool's own setting (``tools/port_buffers.tcl``), which holds an input's
buffer at its pin.  The farthest first cell came to 27.6 um, but the
scan enable's pin buffer then drove the nearest scan enables directly and
hold failed in shift mode, which the flow's constraints leave untimed:

.. code-block:: text

   FAIL routed_hold_shift_slow: -3.0 ps, not listed as pending
   -5.8 ps at FF: scan_en -> rebuffer5704/Y (BUFx2) -> u_rob.slot_tag[713]$_DFFE_PP_/SE

Grade-4 times the scan enable in the routed hold repair as shift mode
does, from the core clock's mean arrival, and every routed check passed
(setup +0.5 ps at SS on the flow's extraction; sign-off's slack check, run
g4-slack, +9.8 ps and hold +7.1 ps).  Its hand-off check (handoff-10) still
read hold on ``req_valid`` 8.8 ps better in the model than flat, since
the repair had left that input's buffer 21.8 um from its pin.  Grade-5
moves each input buffer that stands more than 5 um from its pin back to
it after the placed repair (72 buffers), and every routed and hand-off
check passes (handoff-11).

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Run
     - Change
     - Setup SS, flow
     - Hold FF, flow
     - Model hold, worst
     - Farthest first cell of an input
   * - grade-1
     - settings of DDR5-5600
     - +3.2 ps
     - +12.1 ps
     - +68.2 ps (fail)
     - 127 um
   * - grade-3
     - own buffer at every port
     - +0.5 ps
     - -5.8 ps (shift)
     - not run
     - 27.6 um
   * - grade-4
     - and scan enable timed for hold
     - +0.5 ps
     - +12.1 ps
     - +9.1 ps (fail)
     - 27.6 um
   * - grade-5
     - and input buffers back at their pins
     - +5.5 ps
     - +12.1 ps
     - +3.3 ps
     - 10.6 um

Both settings stand in ``flow/grade_6400.tcl``, and their default in
``flow/settings.tcl`` leaves the DDR5-5600 grade as it was: ``make
release-1.1-md5`` rebuilt route-18 and the lane-guard ECO with their final
DEF MD5s ed3ee612 and 6f9383e4 after each change.

Not run or not kept
-------------------

Grade-2 was stopped after its clock tree.  Grade-3's hand-off was not
built.  The rate per lane at the grade's own DRAM latency (about 73 cycles)
is not measured (design review, GR-01).
