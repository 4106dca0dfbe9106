r28 The bit-20 survivor proved equal under the unit's input contract
=====================================================================

r25 (``runs/r25_mutant_proofs.rst``) decided both survivors of the
sign-off's mutation draw different from the original at the outputs of
u_common_mode, with every input of the unit free, and killed the row_line
survivor with a unit test. The bit-20 survivor (``mutants.csv`` number 24,
``tests/mutants/cm_total_carry_bit20.txt``) stayed on reasoning: its
difference needs a row whose total is read after an odd number of
accumulator steps, and the design does not give the unit such rows. r25
section 5 ran the equivalence checker on the unit with tb_group from a
restarting counter, run held at 1 and scan_en at 0, and it was undecided
after 430 s. This record proves the survivor equal at the unit's outputs
under the input contract that the design gives, and proves that contract on
the design's RTL. The checks are ``make mutant-formal``
(``tests/formal/run.sh``, described in ``tests/formal/README.rst``), run on
the RTL of commit df5c6fc, which is also that of release 1.2. They use the
open property checker and its solvers, with the clock as a signal so that
the unit's gated clocks keep their own edges.

Result: **the survivor is equal on every metadata output at every step, and
on cm_data for every slot of a complete row once run has been high for 16
edges, under the contract; the contract holds in the design.** The bit-0
mutant, which changes row means, is refuted by the same set-up, and an
induction left without its invariants is reported undecided, not passed.
At the block's ports the survivor is **not** equal: an ABORT on the edge
at which an event leaves the window meets a weakness of the bins (section
5), and a directed run of the whole block whose check follows from the
interface description kills it (section 6).

1 The claim and the contract
----------------------------

Two copies of the unit, the original and the mutant, take the same inputs.
Claims, at every solver step:

* P1: cm_valid, cm_tag, cm_good, cm_row_good, cm_row and cm_group are
  equal;
* P2: cm_data is equal whenever cm_row_good is set and run has been high
  at each of the last 16 clk edges.

Contract (assumed by the unit check):

* C1: every input but rst_n changes only as clk rises (register outputs on
  core_clk or a clock gated from it);
* C2: rst_n is low at power-up, falls at any time and rises only as clk
  rises;
* C3: tb_group is 0 in reset, and otherwise 0 or one more (modulo 4) than
  the value that the unit took at the last edge;
* C4: scan_en is 0 (functional mode).

C2 and C3 are proved on the reset synchronizer, evp_pixel_in and
evp_tables with all their other inputs free (``pipe_contract.sv``). C1
follows from the unit's input nets in ``rtl/evp.sv`` and C4 from the mode,
and neither is checked by a property run.

2 Why the survivor holds
------------------------

After k accumulator steps since the row's group 0 (a step is an edge of the
gated clock), the mutant's total is 2^21 * k above the original's, modulo
2^22: bit 21 of the total carry always differs, and bit 21 of the total sum
differs when k is even. The row total is read at the row's last group. By
C3 a last group at the read stage has groups 0 to 3 behind it on
consecutive edges, so with run high for those edges k is 4 and the totals
agree. The invariants of ``cm_pair.sv`` (HELPERS = 2) state this relation
stage by stage, with the number of edges with run high that each stage
needs, and make P1 and P2 inductive.

The reciprocal product is the same logic in both copies. A solver that
compares two copies of it found no answer in about ten minutes (k-induction
on the first form of the check, stopped). ``cm_back.ys`` pairs the signals
of the two modules by name and proves each pair from the pairs that feed it:
only total_carry_q[21] stays unproved for the survivor (only
total_carry_q[1] for the bit-0 mutant, none for the original against
itself). So every register after the row total loads equal values in both
copies at a tick whose inputs were equal, and ``cm_pair.sv`` assumes that
(CONGRUENCE = 1) instead of comparing the product trees. The equivalence
checker's register-paired mode, run once by hand on the survivor's
synthesized netlist against the original's reference, reported 93
differing points among registers that it could not pair by name, so the
open pairing passes of ``cm_back.ys`` stand in for this check; that run
is not kept.

3 Results
---------

``make mutant-formal`` on a clean build folder, one core per check, the
checks in sequence:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 10 34

   * - Check
     - Must be
     - Got
     - Seconds
     - Detail
   * - back_original
     - none
     - none
     - 14
     - the original against itself
   * - back_survivor
     - total_carry_q[21]
     - total_carry_q[21]
     - 15
     - 
   * - back_bad
     - total_carry_q[1]
     - total_carry_q[1]
     - 17
     - 
   * - pipe
     - PASS
     - PASS
     - 0
     - k-induction, depth 6 steps
   * - pipe_bad
     - FAIL
     - FAIL
     - 1
     - position stepping by two; C3 fails (pipe_contract.sv:166)
   * - cm_original
     - PASS
     - PASS
     - 47
     - k-induction, depth 8 steps
   * - cm_survivor
     - PASS
     - PASS
     - 23
     - k-induction, depth 8 steps
   * - cm_bad
     - FAIL
     - FAIL
     - 25
     - P2 fails at step 33, on cm_data (cm_pair.sv:256)
   * - cm_guard
     - UNKNOWN
     - UNKNOWN
     - 4
     - survivor without invariants: induction fails
   * - target
     - MUTANT FORMAL PASS
     - MUTANT FORMAL PASS
     - about 150
     - 

With the bit-0 mutant in the survivor's place
(``FORMAL_SURVIVOR=cm_total_carry_bit0``), back_survivor gave
total_carry_q[1] and cm_survivor failed in the base case on an invariant of
the bit-20 relation (cm_pair.sv:323), and the target ended in
``MUTANT FORMAL FAIL``.

Found while setting up, each corrected before the results above:

* The global-clock attribute is read only by the Verilog front end. With
  the SystemVerilog reader the solver's step was a free input and the
  clock did not toggle at each step; the step registers now live in
  ``step_regs.v``.
* A packing of the inputs' previous values one bit short made the
  contract contradictory, and every check passed. A cover run showed run
  never high at an edge. The cm_bad refutation now stands in each run as
  the sign that the claims are reachable.
* The trace writer could not name arrays declared from 1 (``memory_map``
  is run before the checks).

4 What the unit proof leaves to the design
------------------------------------------

P2 covers the slots of complete rows once run has been high for 16 edges.
For a row cut short, and for slots in the first edges after run rises, the
mutant can give another cm_data; the specification gives no value for
either (r25 section 6). Whether a design output can see such a slot was
then checked by reading and by a probe (section 5), not by a two-copy run
of the window and the bins, which was planned and not built.

* While run stays high, the window counts a centre only from complete rows
  of one tagged frame (centre_counted and below_good in ``evp_window``, the
  row masks above_in, near_in and far_in), which come at least 512 edges
  after run rose (CLEAR), and so from slots that P2 covers.
* When run falls, that no longer holds. An ABORT drops run at the edge at
  which the last events may leave the window (flush is a register, high
  in the cycle after that edge). The bin takes ev_valid on clk but its compare
  register on the gated clock, so after that edge compare_valid is high
  while compare_above still holds the compare of the slot before the event
  (section 5). The event is then counted in EVENT_COUNT or RANGE_COUNT, and
  written to a bank, by the energy of the slot before it.
* The slot before the first group of a frame can be a slot of a cut row.
  If no row has reached its last group since run rose but one whose total
  was read after an odd number of steps (a row in progress when run fell,
  and a pix_sof at least every third cycle from START to the first tagged
  frame), the mutant's mean, and with it that slot's energy, differs from
  the original's. An ABORT at the edge that brings the event of the
  frame's first group out of the window then classifies that event by
  another energy in each design, and EVENT_COUNT and RANGE_COUNT, which
  keep their values until the next START, can read differently.

So at the design's outputs the bit-20 mutant is not equal on every input
trace: it can change how the counters split one event per lane after an
ABORT, after a stream that breaks the frame format for the whole of CLEAR.
Section 6 shows this in a run of the whole block, and its check, which
follows from the interface description, kills the mutant.

5 Probe: a bin at ABORT
-----------------------

``make abort-probe`` (``tests/formal/abort_probe.sh``) searches
``tests/formal/bin_abort.sv``: evp_window and the bin of lane 0 as in
``rtl/evp.sv``, the window's inputs, the thresholds and the edges free,
run and flush as the controller gives them (flush only in the cycle after
run changes or after an ABORT in idle, tags only with run high for 16
edges or in the cycle of an ABORT's flush, run falling without a flush
only when no tag has come for 31 edges). The cover asks for compare_valid
high with a compare register that is not the event's own and that gives
another verdict (in range or out of range).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Run
     - Verdict
     - Detail
   * - ``make abort-probe`` on ``rtl/evp_bin.sv``
     - cover reached
     - step 53 of 60, 16 s: run falls with flush at the edge at which
       ev_valid[0] rises; one edge later compare_valid is 1, the compare
       register reads all edges passed (out of range) and the event's own
       energy passes edges 1, 2 and 4 to 8 (a bin matches)
   * - same, with a copy of the bin whose compare_valid takes
       ``ev_valid && run`` (``PROBE_BIN``)
     - not reached
     - bounded search of 60 steps, 18 s; the search bound is not a proof
       that the change closes the hole

This is a weakness of the released RTL, apart from the mutant: after an
ABORT in ACQUIRE, each lane's event that leaves the window at the ABORT's
edge is counted and written by the energy of the slot before it (section
6 shows it at the block's ports). Release 1.2 keeps its RTL, so the
weakness stays and is listed in the README. A change for a later release
is to take compare_valid as ``ev_valid && run`` in ``evp_bin`` (or to
clear ev_valid with the ABORT itself), which drops that event, as the
interface allows.

6 Directed runs of the whole block
----------------------------------

``tests/probe/abort_count_tb.sv`` drives the block's ports only (APB,
pixel stream), with the table and bank models of the released bench, in
the simulator that runs it, all registers 0 at power-up. Tables with gain
0x4000 and offset 0, FRAMES 1, MODE 0, CM_THRESHOLD 0x7FFF (every pixel in
the row mean), HIT_THRESHOLD 1000, SHARE_THRESHOLD 0x7FFF, edges 500 to
4500. The stream sends a pix_sof on every third group (pixels at the junk
value), one whole row of pixels at 100 that starts 12 cycles before run
rises (its last group reaches the mean after 3 accumulator steps), and one
whole frame (pixels at 100, one peak of 3000 in row 0, group 0, lane 3)
from the first pix_sof that meets ACQUIRE. ABORT is written 22 cycles
after the frame's pix_sof, so that it reaches the controller at the edge
at which the event (energy 2809, between EDGE 4 and EDGE 5) leaves the
window. The check follows the interface description: such an event may
be written and counted, or not (section 9.1), and RANGE_COUNT counts
events out of range (section 6.1), so after the ABORT RANGE_COUNT must
read 0 and EVENT_COUNT at most 1.

The points were found by a sweep of the row's start (35 cycles) and the
ABORT's (31 cycles), 1,085 points, each run on both designs: two points
(ABORT 22 and 23 cycles after the frame, row at cycle 19994) gave other
counters on the two, and no other. ``tests/probe/run.sh`` keeps point A
and the controls:

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Point
     - Design
     - Check
     - Counters after the ABORT
   * - A: junk 2100, ABORT at 22
     - original
     - pass
     - EVENT_COUNT 1, RANGE_COUNT 0
   * - A
     - survivor
     - fail
     - EVENT_COUNT 0, RANGE_COUNT 1
   * - C: junk 2100, ABORT at 60
     - original
     - pass
     - EVENT_COUNT 1, RANGE_COUNT 0
   * - C
     - survivor
     - pass
     - EVENT_COUNT 1, RANGE_COUNT 0
   * - B: junk 5100, ABORT at 22
     - original
     - fail
     - EVENT_COUNT 0, RANGE_COUNT 1
   * - C: junk 5100, ABORT at 60
     - original
     - pass
     - EVENT_COUNT 1, RANGE_COUNT 0

At point A both designs load a mean from the whole row after 3 steps (run
rises with its group 1 at the accumulator): the original's is 100, the
survivor's has the sign of the total flipped (product_negative 1), so the
junk slot just before the frame reads 2000 in the original and saturates
in the survivor. The event itself reads 2809 in both; the bins, at the
ABORT's edge, classify it by the junk slot's compare, which lies in range
in the original and out of range in the survivor.

* ``make mutant-kill`` (part of ``make ci``): points A and C on both
  designs must give the verdicts above; it ends in
  ``MUTANT KILLED: cm_total_carry_bit20``, in about 18 s. The bit-20
  survivor is killed by this test of the block's ports. The sign-off's own
  mutation count reads the released bench only and still lists it.
* ``make abort-count`` (not in ``make ci``, a listed miss): point B and its
  control on the original. The original fails at B: with the junk slot out
  of range, the event in range is counted in RANGE_COUNT. This is the
  weakness of section 5 at the ports. The original passes point A only
  because the slot before the event lies in range there too.

Both runs start from registers at 0. With random power-up values the
released bank's assertions stop the run before the reset takes effect, as
the probe holds reset from time 0 only; this was not pursued.
