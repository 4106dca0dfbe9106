r38 Clean make signoff with the presetn fix
===========================================

r37 left the presetn fix signed off part by part: its own ``make signoff``
ended with four failures (the presetn configurations without their patched
copy, and two antenna nets of the low-power revision), and each was mended
and signed off again on that build. This run repeats the whole of
``make signoff`` on a clean clone of commit cacb947, with an empty build
folder and no options, so every part of every configuration is made from
the committed files in one run and judged against the figures that r37
recorded (``runs/signoff.csv``).

1 Run
-----

``make signoff`` started at 11:40 and ended at 15:47 (247 minutes) with
``signoff: 49 passed, 0 failed``. CI's dry runs of cacb947 and of 67a7b59 (section 3) ran
beside it for its first hour. The parts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - Frozen layout, sign-off and checks
     - ``SIGNOFF PASS evp: 29 passed``, record check 17 of 17; every
       project check passing
   * - Kit-update ECO, sign-off and checks
     - ``SIGNOFF PASS evp-eco: 30 passed``; ``eco checks: 6 passed``
   * - presetn ECO of both databases
     - each stage placed its four cells in the first attempt and routed in
       two clean rounds
   * - Sign-off of the presetn ECO
     - ``SIGNOFF PASS evp_presetn: 30 passed`` and ``SIGNOFF PASS
       evp-eco-presetn: 30 passed``, record checks 17 of 17
   * - presetn checks
     - ``presetn checks: 12 passed, 0 failed``, PRESETN GATES PASS on the
       patched synthesis and both ECO netlists
   * - Sown base, fix and their checks and benches
     - ``spares checks: 4 passed``, 50 runs of the checks on bad input as
       expected, ``fix checks: 6 passed``, ABORT FIX TEST and GATES PASS
   * - Fixed compact die at both grades
     - ``SIGNOFF PASS evp_compact_fix: 30 passed``, ``SIGNOFF PASS
       evp_fast_fix: 30 passed``; fix checks 5 passed at each grade
   * - Low-power revision: layout, spare field, checks and benches
     - ``lowpower parts: 9 passed, 0 failed``. The antenna step of the
       spare stage found net4724 and net4905, routed both again in one
       clean round, and then found no net
   * - Low-power revision at 102.4 and 115.2 MHz
     - ``SIGNOFF PASS evp_compact_lp: 30 passed`` and ``SIGNOFF PASS
       evp_fast_lp: 30 passed``, record checks 17 of 17 and 18 of 18,
       antenna 1 of 1 in each; ``lowpower checks at compact: 4 passed`` and
       the same at fast
   * - Acquisition power, hand-off views
     - 144.6 and 158.6 mW over the 4,096 cycles of the tagged frames
       (workload 72.6 and 75.8 mW, 0.3% under sign-off's); all ten view
       sets written and checked, 11 views each

The presetn ECO's databases and the sown layout of the revision equal
those of the development build, on which r37's runs after the fixes were
made, byte for byte (DEF compared).

The verdict lines of the eight sign-off runs are listed below.

.. code-block:: text

   SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS evp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp_presetn: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp-eco-presetn: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp_compact_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp_fast_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp_compact_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp_fast_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 49 passed, 0 failed

The lock check is not applicable in a clone with no lock folder beside it.
``signoff lock`` in the working checkout gives LOCK PASS.

2 Figures
---------

Every record check passed, and the figures of the parts of record read
from this run's sign-off reports are those of r37, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - evp_presetn
     - evp_eco_presetn
     - evp_compact_lp
     - evp_fast_lp
   * - Setup slack at ss, func / shift
     - +1.003 / +1.206 ns
     - +0.733 / +1.013 ns
     - +1.773 / +1.865 ns
     - +0.688 / +0.780 ns
   * - Hold slack at ff
     - +0.114 ns
     - +0.101 ns
     - +0.140 ns
     - +0.140 ns
   * - Power at the workload
     - 128.31 mW
     - 129.12 mW
     - 72.82 mW
     - 76.03 mW

The start layouts evp and evp-eco gave +1.003 and +0.733 ns of setup slack
and +0.114 and +0.101 ns of hold slack, and the fixed compact die +1.496
and +0.411 ns at its two grades with +0.078 ns of hold slack, as in r37.

3 Bench and CI
--------------

Commit 67a7b59 widens the presetn bench by a case with core_rst_n released
first and a sweep of ten core_clk phases on every case (2,480 points). The
clean run above used the bench of cacb947 (128 points). The wider bench was
run on the development build, whose netlists of these layouts equal the
clean build's. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``make presetn-test``
     - PRESETN TEST PASS: both mended designs 0 of 2,480 points failing;
       released RTL 720 failing (clock-stopped 80, both-resets 640,
       core-first 0)
   * - ``tests/presetn/run.sh gates`` on the patched synthesis of both dies
     - PRESETN GATES PASS, 0 of 2,480 failing on each
   * - ``tests/presetn/run.sh gates`` on both presetn ECO netlists and the
       revision's sown netlist
     - PRESETN GATES PASS, 0 of 2,480 failing on each (6 minutes)

CI's dry runs on clean clones with CI=true and an empty HOME gave
``ci: 16 passed, 0 failed`` at cacb947 (29 minutes) and at 67a7b59 (31
minutes, presetn-test with the wider bench).

4 Release bars
--------------

``make signoff-release RELEASE_CONFIGS="evp_compact_lp evp_fast_lp"`` then
ran ``signoff run --release`` on the revision's two configurations of this
build, from 15:54 to 16:44 (50 minutes), one at a time:

.. code-block:: text

   SIGNOFF PASS evp_compact_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS evp_fast_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff release: 2 passed, 0 failed

At the release, sign-off leaves out the extra benches, and its mutant count
reads the design's own bench alone: 27 of 30 (90.0%) in each configuration,
against at least 85%.

5 Not run or open
-----------------

The release bars of evp, evp_eco, evp_presetn, evp_eco_presetn,
evp_compact_fix and evp_fast_fix were not run on this build, for want of
time (about 25 minutes each), so release 1.5 is not released. The fixed
compact die of release 1.3 does not carry the fix, and the two flops of the
frozen die's ECO stay outside the scan chains (README, section 2).
