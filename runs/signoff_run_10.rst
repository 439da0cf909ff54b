Sign-off run 10
===============

Whole sign-off run of trial-6 (the DDR5-5600 layout of commit 5e4aab3) at the normal bars with
``--record``, on a clean clone of faead1e with an empty build folder:
``signoff run signoff/kerava_pfe.toml -j 14 -D build=build/kerava_pfe --out build/signoff/kerava_pfe --record``,
after ``make signoff`` there had built the layout, its GDS and views and passed every own check.
Excerpt of its output (each check's verdict line, the clock and gatesim failures, the last line)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 21 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  crossings    12 of 12 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  bench        17 of 17 items passed, 516 s
    PASS  rtl          6 of 6 items passed, 519 s
    PASS  coverage     3 of 3 items passed, 533 s
    PASS  lvs          7 of 7 items passed, 785 s
    PASS  electrical   19 of 19 items passed, 1307 s
    PASS  parasitics   3 of 3 items passed, 1310 s
    PASS  slack        72 of 72 items passed, 1323 s
    PASS  corners      14 of 14 items passed, 1326 s
    PASS  macros       19 of 19 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1788 s
    FAIL  gatesim      0 of 24 items passed, 1961 s
            fail synth/test=workload,seed=1: fails from seed2, ones: BENCH FAIL t=2.370 ns cycle 2: 12257661157017936652180290335499306789920771878925553573975899938092689273618281365204068164644603515412
            and 12 more in report.json
    PASS  power        5 of 5 items passed, 1974 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  routing      6 of 6 items passed, 2142 s
    PASS  ir           2 of 2 items passed, 2199 s
    PASS  exceptions   3 of 3 items passed, 6085 s
    FAIL  clocks       12 of 15 items passed, 6088 s
            fail slew/fast/TT: 67.247 ps (at most 60), g_lane[3].u_lane.out_line[1]$_DFFE_PP_/CLK; 13 of 25231 pins over
            fail slew/alternate/TT: 67.247 ps (at most 60), g_lane[3].u_lane.out_line[1]$_DFFE_PP_/CLK; 13 of 25231 pins over
            fail slew/shift/TT: 67.247 ps (at most 60), g_lane[3].u_lane.out_line[1]$_DFFE_PP_/CLK; 13 of 25231 pins over
    PASS  constrained  26 of 26 items passed, 6089 s
    PASS  sdc          34 of 34 items passed, 6092 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kerava_pfe (not signed off): 27 passed; failed: gatesim, clocks; not applicable: frozen, antenna, levels, faults, record
