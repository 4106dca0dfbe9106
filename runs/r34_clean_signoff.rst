r34 Clean-clone make signoff with the low-power revision
========================================================

This run is ``make signoff LP_SIGNOFF_ARGS=--record`` on a clean clone of
commit 06324fe with an empty build folder, the first run of the whole
sign-off with the low-power revision in it. Sign-off's record check held
the figures of evp, evp-eco, evp_compact_fix and evp_fast_fix to
runs/signoff.csv, and the revision's two runs recorded theirs. The
revision's layout, checks and benches ran in the background from the start
(``make signoff-lowpower``), beside the frozen, ECO and compact parts. The
run ended in 158 minutes with ``signoff: 44 passed, 0 failed``.
``make signoff-release`` was not run on its build.

1 Parts that ended
------------------

The verdicts of the parts that ended are listed below, in their order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - Frozen layout, sign-off and checks
     - ``SIGNOFF PASS evp: 29 passed``, record check 17 of 17; every
       project check passing
   * - ECO, sign-off and checks
     - ``SIGNOFF PASS evp-eco: 30 passed``; every project check passing
   * - Sown base and fix
     - logic group of evp_compact_spares 6 passed (SIGNOFF PARTIAL, as
       --only gives); ``spares checks: 4 passed``; ``fix checks: 6
       passed``; ABORT fix test, gates and states passing
   * - Fixed compact die at 102.4 and 115.2 MHz
     - ``SIGNOFF PASS evp_compact_fix: 30 passed``,
       ``SIGNOFF PASS evp_fast_fix: 30 passed``; ``fix checks at
       compact: 5 passed``, ``fix checks at fast: 5 passed``
   * - Low-power revision: layout, spare field, checks and benches
     - ``lowpower parts: 8 passed, 0 failed`` (``lowpower checks: 6
       passed``, PORT CLOCK TEST PASS, PORT CLOCK GATES PASS, ABORT RESET
       TEST PASS, ABORT RESET GATES PASS, ABORT FIX GATES PASS)
   * - Low-power revision at 102.4 MHz
     - ``SIGNOFF PASS evp_compact_lp: 29 passed; not applicable: lock,
       rebuilt, levels, faults, record``; ``lowpower checks at compact: 4
       passed``
   * - Low-power revision at 115.2 MHz
     - ``SIGNOFF PASS evp_fast_lp: 29 passed; not applicable: lock,
       rebuilt, levels, faults, record``; ``lowpower checks at fast: 4
       passed``
   * - Acquisition power (make acquisition-power)
     - 145.4 mW at 102.4 MHz and 159.6 mW at 115.2 MHz over the 4,096
       cycles of the tagged frames; the whole workload by the same method
       73.2 and 76.4 mW, 0.4% under sign-off's figures
   * - Hand-off views (make views)
     - all eight sets checked, 11 views each, compact_lp and fast_lp
       among them

The figures of both runs equal those of r33: at 102.4 MHz setup +1.553 ns
at ss, hold +0.106 ns at ff, 73.45 mW with the macros at 35.53 mW, IR drop
0.14%; at 115.2 MHz setup +0.468 ns, hold +0.106 ns, 76.72 mW with the
macros at 35.65 mW, IR drop 0.15%. The spare field's new share moved no
cell of the layout's timing paths. The gates' enable meets its setup by
4.006 ns at ss_100C_1v60 at 102.4 MHz and by 2.921 ns at 115.2 MHz, and its
hold by 0.324 ns at ff_n40C_1v95, and the largest offset of a gated macro
pin from its registers is 0.132 ns.

2 Mutants
---------

With the port clock check bound to the macro models in the extra bench,
sign-off's mutants caught 28 of 30 (93.3%) at both grades. The mutant of
table 3's select1_q that survived in r33 is caught, and the two survivors
are those of the released RTL (runs/r28_mutant_contract.rst). At a release
the design's own bench alone binds, and it catches 27 of 30 (90.0%).

3 Not run
---------

``make signoff-release`` was not started on this build, for want of time
in the session, so release 1.4 stays open. The rows of evp_compact_lp and
evp_fast_lp that this run recorded were taken into runs/signoff.csv.
