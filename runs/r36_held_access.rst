r36 Held-access check of the gated port clocks
==============================================

The low-power revision had one weakness in its tests that section 2 of r33
describes: a revision whose core reset cleared the registered selects of
the port clock gates, instead of setting them, passed every bench and the
wrapper check, although a reset in the middle of an access then left the
macro's word line open until the port's next access. Neither the ports nor
the macro models show an open row, and both clock checks start after the
reset. This run adds a check that sees it, and makes the copy a bad input
that ``make abort-reset-test`` must report.

The RTL, the layouts and the sign-off configurations are unchanged. The
runs below are on the development build of the revision (the one of r33),
in the working folder, beside the release run of r35; sign-off's own runs
of release 1.4 (r34, r35) used the checker as it was before.

1 Change
--------

``tests/port_clocks/port_clock_check.sv``, bound to both macro models by
``port_clock_bind.sv``, now also reads the select that each model
registered at the last edge of each port clock (``select0``, ``select1``).
At each falling edge of core_clk, a model may hold a select only when the
cycle that the last rising edge closed was selected; otherwise the access
is held open, and the checker reports it once:

.. code-block:: text

   port clock check: <instance> port P access held open at T, core reset R, selected XY in the last two cycles

Unlike the edge check, this check runs through a core reset. It waits only
for the second falling edge inside the first reset, before which the state
is arbitrary, and for five falling edges after scan shift.
``tests/abort_reset/run.sh`` binds the checker in every build, counts its
reports as design errors (a run with any fails), and builds a third
doctored copy, reset_clears_select (``select0_q``/``select1_q`` cleared by
the reset in both wrappers), on which the checker must report an access
held open in the clear-reset sweep. ``tests/port_clocks/run.sh`` counts the
held-access reports in a column of their own and fails a clean run that
gives any.

2 Results
---------

The results of each run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``tests/abort_reset/run.sh test`` (revision RTL, 265 points, and
       three doctored copies)
     - ``ABORT RESET TEST PASS`` in 6 min 7 s. Revision: every point
       passes, 0 design errors, 0 held open. gate_after: 8 points failing,
       15,773 held open. abort_clear: 27 points failing. reset_clears_select:
       the bench passes and the checker reports 299 accesses held open, 11
       at the first reset (from the random start state) and port 0 of all
       eight banks at each of the 36 points whose reset falls in the
       clear's writes (offsets 8.25 to 519.75)
   * - ``tests/abort_reset/run.sh gates`` (synthesized netlist and sown
       layout netlist)
     - ``ABORT RESET GATES PASS`` in 14 min 16 s; both netlists pass every
       point with 0 design errors, 0 held open
   * - ``tests/port_clocks/run.sh test``
     - ``PORT CLOCK TEST PASS`` in 4 min 23 s; revision clean with 12 macros
       covered, ``no_hold`` also gives 338 held-access reports
   * - ``tests/port_clocks/run.sh gates`` (both netlists)
     - ``PORT CLOCK GATES PASS`` in 7 min 23 s; 0 messages of any kind
   * - ``signoff run signoff/evp_compact_lp.toml --only
       bench,gatesim,mutants`` (the extra bench binds the checker)
     - ``SIGNOFF PARTIAL``, 3 passed: bench 16 of 16, gatesim 24 of 24,
       mutants 28 of 30 (93.3%) with the two survivors of r34
   * - ``signoff run signoff/evp_fast_lp.toml --only
       bench,gatesim,mutants``
     - ``SIGNOFF PARTIAL``, 3 passed: bench 16 of 16, gatesim 24 of 24,
       mutants 28 of 30 (93.3%) with the same two survivors

The first report of the reset_clears_select copy at a swept reset:

.. code-block:: text

   [5801945000] %Error: port_clock_check.sv:88: Assertion failed in abort_reset_tb.dut.g_bank[0].u_bank.u_sram.u_sram.u_port_clock_check.unnamedblk2:
   port clock check: abort_reset_tb.dut.g_bank[0].u_bank.u_sram.u_sram.u_port_clock_check port 0 access held open at 5801945000,
   core reset 1, selected 10 in the last two cycles

3 Left open
-----------

The wrapper's own check (``eco/lowpower.patch``) still starts two cycles
after the reset; it is part of the revision's RTL, which stays as released.
A broken copy whose bank clear runs on after an ABORT is still not
detected: the next START clears the banks again and nothing reads them
before, so no port shows it, and the checker sees selects that end
normally. The runs are zero-delay.
