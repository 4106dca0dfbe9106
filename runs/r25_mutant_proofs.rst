r25 Proofs and unit tests of the u_common_mode survivors
========================================================

The sign-off's mutation draw leaves two survivors in u_common_mode
(mutants.csv numbers 6 and 24). The project README (section 2) argues, but
does not prove, that neither can change an output. This record checks each
one with the equivalence checker, comparing the mutated unit against the
original (evp_common_mode at LANES = 8 and INPUT_LEAD = 4, as instantiated
in rtl/evp.sv), on the RTL of commit c110d70 (rtl/evp_common_mode.sv as of
2d3b0ec). The command is ``make mutant-proofs``
(tests/mutants.mk, included by the Makefile). It runs
``bash tools/mutant_proof.sh NAME build/mutants/NAME`` for each mutant
described in tests/mutants/. Section 6 adds a unit test that kills the first
survivor, and explains why none follows from the specification for the
second.

**Result: neither survivor is equal.** At the unit's outputs both are
decided DIFFERENT, each with a counterexample. The bad-input mutant is found
different as well, and the target fails, as it should while the survivors
stand. This does not show that the design's outputs change. It shows that
the README's reasoning relies on properties of the unit's inputs and of the
unit that reads it (u_window), and those were not part of the check.

1 Method
--------

The script writes the mutated copy into the work folder from the mutant's
description. A description names exact line texts, and the run fails if a
line has moved. Each side, original and mutant, is then written twice: once
as a word-level reference, which the checker compares against, and once
synthesized into cells, which it checks. Every check runs in the checker's
one-way mode from reset. rst_n is held at 0 for two clk ticks. After that,
every input is free at every cycle: run, scan_en, flush, tb_*, cor_data,
cm_threshold, and rst_n too. Each power-up of the checked netlist must then
behave as some power-up of the reference. A pass is unbounded: the checker
finds an inductive relation and its own certificate checker accepts it. A
failure comes with a counterexample trace. No depth bound is used. Four
checks are made:

* control: the original's netlist against the original RTL, which must be
  equal;
* fidelity: the mutant's netlist against the mutant RTL, which must be
  equal;
* forward: the mutant's netlist against the original RTL;
* reverse: the original's netlist against the mutant RTL, run only after an
  equal forward check.

EQUAL needs all four checks to pass, which gives both directions. DIFFERENT
needs the control and fidelity checks to pass and forward or reverse to be
refuted. By fidelity, the refuting trace of the mutant's netlist is also a
trace of the mutant RTL, and the original cannot produce it. Any other
outcome is UNDECIDED (exit 2), and that is never a pass. Each check used 4
threads and a wall budget of 480 s.

2 Results
---------

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 22 12

   * - Mutant
     - Role
     - Verdict
     - First difference
     - Run time
   * - original (control)
     - control
     - EQUAL, unbounded, both ways
     - none
     - 7 s
   * - cm_row_line_unreset (row_line never reset, line 128 deleted)
     - survivor
     - DIFFERENT (forward refuted)
     - cm_row[1], frame 5
     - 8 s
   * - cm_total_carry_bit20 (majority bit 20 inverted at line 246)
     - survivor
     - DIFFERENT (forward refuted)
     - cm_data[0], frame 26
     - 9 s
   * - cm_total_carry_bit0 (majority bit 0 inverted at line 246)
     - bad input
     - DIFFERENT (forward refuted)
     - cm_data[1], frame 24
     - 11 s
   * - original, search step budget 1
     - guard
     - UNDECIDED (exit 2)
     - none
     - 4 s

In every run the control and fidelity checks took about 1 s each. The forward
checks took 3.2, 3.9 and 5.5 s. The whole target took 36 s. The checker's
frames are half periods of clk, and the reset fills frames 0 to 3.

3 Counterexamples
-----------------

*row_line never reset.* From the first frame after the reset, the original
drives cm_row = 0. The mutant's row_line keeps its power-up value through
the reset, so its cm_row shows that value for the 13 cycles (META_DEPTH)
before the first tb_row reaches stage 13. cm_valid is 0 in all of those
cycles. A side-by-side simulation of the two RTLs, with a random power-up,
gave cm_row = 26 against 0 for those 13 cycles and no other difference.
cm_row is an output of the unit, so the unit is not equal. The README's
argument that u_window reads rows only beside their valid flags is about
u_window, and it was not checked here.

*Majority bit 20.* With this mutant, total_carry_q[21] is inverted at every
accumulator step, and total_sum_q[21] at every second step. The row total
is therefore off by 2^21, its sign bit, after an odd number of steps since
the last group-0 step, and correct after an even number. A step is a tick of
the gated clock (run or scan_en high), not a slot. The unit's inputs allow
an odd count, for example a row whose groups arrive as 0, 1, 3, or a row with
run low for one cycle. In simulation, a row with groups 0, 1, 3, run high
and every pixel counted changed cm_data on all three valid slots (lane 0:
ffe4 against 2a8f). A complete row 0, 1, 2, 3 showed no difference. The
checker's own trace gets its odd count by toggling run and scan_en, and its
difference is on a slot with cm_valid low, about 11 cycles after the reset.

*Majority bit 0 (bad input).* The majority's bit 0 is always 0 at that call,
so this mutant adds 2 at every step, or 8 over a row. That moves the rounded
mean of rows that lie near a rounding step. In simulation, a normal row in
which 12 of the 32 pixels were one count above the rest gave cm_data 0001
against 0000. The checker found the difference without being given this
stimulus.

4 Undecided runs are failures
-----------------------------

The target runs the control once with a search budget of one step. The
forward check then ends with no answer, and the script reports UNDECIDED
with exit 2. The target accepts that run only as undecided. Other cases were
checked by hand and gave the same result:

* a wall budget of 1 s gave UNDECIDED;
* a stand-in checker that never answers hit the timeout and gave UNDECIDED;
* a description with the deleted line moved by one gave "patch does not
  apply" and UNDECIDED;
* a patch that elaborates to the original design gave UNDECIDED.

5 Not proved
------------

Neither survivor is equal at the unit's outputs. ``mutant-proofs`` fails
on both survivors, and it should keep failing while it asks them to be
equal: the row_line mutant is now killed by a unit test instead (section
6), and the bit-20 mutant can only be proved at a level where the needed
input properties hold. The claim at the level of the whole design, that no
output of evp changes, was not attempted. It rests on three things:

* u_window ignores meta_row while meta_valid is low;
* the core reset is released clear of a clk edge;
* within a tagged row, tb_group counts 0, 1, 2, 3 on consecutive cycles with
  run high. It comes from the pixel input's position count, which steps
  every cycle and restarts at 0, and run falls only in IDLE.

Two exploratory checks were run outside the target and are not reproducible
from the committed files:

* row_line mutant with cm_row masked by cm_valid: the checker still found a
  difference, from a reset release that falls on a clk edge. The original's
  cleared flops load at that edge, but the mutant's row_line sees the reset
  as its enable and holds, so a valid entry carries a stale row. With such
  races excluded, the check was undecided after 430 s.
* bit-20 mutant with tb_group from such a restarting counter, run held at 1
  and scan_en at 0: undecided after 430 s. The relation the proof needs
  (total_carry_q[21] always differs, total_sum_q[21] differs on odd groups)
  is not one that the checker finds by itself. An induction with that
  relation given as a strengthening is the next step, if the survivors are
  to be proved rather than tested.

On the netlist side the checks compare synthesized netlists. For a
DIFFERENT verdict the fidelity check carries the result back to the mutant
RTL. An EQUAL verdict would be a statement about the netlists' power-ups in
both directions. None was needed here apart from the control.

6 Unit tests
------------

Each mutant was judged against the specification and the interface
description, not against the RTL: a test is written only for behaviour that
they define. The tests are in the common-mode unit bench
(tests/unit/evp_common_mode_tb.sv) and its case generator
(tests/unit/front_cases.py).

*row_line never reset: killed.* Specification 4.1 names the row of a slot,
with valid, tag, good and group, as metadata, held in flops that are not
gated. Section 6.4 says that a core reset returns the datapath metadata to
their reset values, and section 6.5 that the metadata resets asynchronously
and needs no clock edge, while the data flops have no reset and are
qualified by the valid bits. The mutant's cm_row keeps the row it held before
the reset, so it breaks 6.4 and 6.5. The documents give no number for the
reset values, so the test does not ask for 0. It asks that the five
metadata outputs (cm_valid, cm_tag, cm_good, cm_row, cm_group) show the
same values after every reset, whatever came before, and that cm_valid is
low, since data that is not reset must not be qualified (6.5). cm_row_good is
not compared: section 4.1 does not list it among the metadata, and it looks
ahead to later inputs.

The test:

* The bench starts from random register values (tests/unit/run_front.sh,
  seed ``FRONT_SEED``, 7 by default; the other units' runs are unchanged).
  It holds rst_n low for four cycles with the inputs held, and records the
  five outputs in reset and in each cycle after the release until the first
  slot arrives, 13 values at eight lanes (META_DEPTH). All must show
  cm_valid low.
* The case generator puts two core resets into the stream, after rows 120
  and 260, each inside the following row with the rows before it still in
  flight. The bench lowers rst_n between clock edges and compares the
  outputs at once, before any edge, with the record of the power-up reset.
  The reset lasts three slots and is released at a falling edge.
* After the release the generator holds the same inputs as the power-up
  reset for META_DEPTH slots. Each slot whose output falls in the reset, or
  before the first slot after the release arrives, is compared with the
  record, cycle by cycle (15 slots a reset). The stream then starts again at
  row 0 group 0.

*Majority bit 20: no test.* The mutant changes cm_data only for a row whose
total is read after an odd number of accumulator steps since its group-0
step. That needs groups that do not arrive as 0 to GROUPS - 1 on
consecutive slots, or run (or scan_en) low in a cycle inside the row. With
GROUPS steps in a row (four at eight lanes, eight at four) the error cancels,
and the row agrees with specification 3.2. The documents define neither
case:

* Inside a frame the position advances by one group in each cycle and
  starts again at row 0 group 0 at each pix_sof (interface 3.2), so a row
  such as 0, 1, 3 cannot arrive. A row cut short by an error or an early
  pix_sof never reaches its last group and is not good (specification
  5.2). Section 3.2 defines the mean only over the 32 pixels of a row, and
  nothing gives a value for such a row.
* run is low only while the controller is idle, and it stops the data flops
  (specification 4.1). Functional behaviour is specified only with scan_en
  low (interface 10.4). With run low in one cycle of a row, the original
  itself leaves section 3.2. In a side simulation of one row, run low for
  one cycle gave 129 or 156 for lane 0 of group 0 where section 3.2 gives
  -154 (the mutant gave 128 or -10767). With run high the original and the
  mutant both gave -154.

No requirement was added for these rows, so no test was written. The mutant
stays a survivor until it is proved at a level where the input rules hold
(section 5), or until the specification gives a value for such rows.

Results, with the RTL unchanged:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Verdict
     - Detail
   * - ``bash tests/unit/run_front.sh common_mode``
     - BENCH PASS
     - 2,366 slots, 395 complete rows, 2 resets, 30 slots after a reset,
       0 errors, about 8 s
   * - same, four lanes (second argument ``4``)
     - BENCH PASS
     - 397 complete rows, 2 resets, 38 slots after a reset, 0 errors
   * - same, seeds 1, 2, 3 and 11
     - BENCH PASS
     - 0 errors
   * - ``make unit``
     - exit 0
     - all nine benches print BENCH PASS
   * - bench on cm_row_line_unreset
     - BENCH FAIL
     - 32 errors: the check at once in each of the two resets and all 30
       slots after them; every other check passes. Fails at seeds 1, 2, 7
       and 11, at four lanes (40 errors), and with all registers starting
       at 0
   * - bench on cm_total_carry_bit0 (bad input)
     - BENCH FAIL
     - 1,282 errors, all on cm_data
   * - bench on cm_total_carry_bit20
     - BENCH PASS
     - 0 errors, as no specified behaviour changes
   * - bench before this change on cm_row_line_unreset
     - BENCH PASS
     - 400 complete rows, with or without random start values

The mutant runs come from ``make mutant-tests``. It
writes each copy with the patch step of tools/mutant_proof.sh (``--patch``)
into build/mutants/NAME/rtl and runs the bench on it in
build/mutants/NAME/bench. It took 29 s from an empty folder and ended::

    MUTANT TEST original: bench pass, wanted pass (0 errors)
    MUTANT TEST cm_row_line_unreset: bench fail, wanted fail (32 errors)
    MUTANT TEST cm_total_carry_bit0: bench fail, wanted fail (1282 errors)
    MUTANT TEST cm_total_carry_bit20: bench pass, wanted any (0 errors)
    MUTANT TESTS PASS

The target fails if the bench fails on the unpatched copy, or passes or
does not run to its verdict on a mutant it must kill. ``mutant-proofs`` gave
the same verdicts as in section 2 after the patch step was moved into a
function of the script. The sign-off's mutation check runs its own
testbench, so its count of survivors is not changed by this unit test. The
side simulation of the bit-20 mutant is not kept in the repository.
