r39 presetn request fix: held requests after presetn, one ECO and one layout
=============================================================================

After presetn with core_clk stopped, the core still held the request that
presetn had cut off, because it cannot see req fall without a clock. When
core_clk ran again it took the next rising req for the same access. An
access that the core had already answered was covered by the fix of r37,
which waits for the ack synchronizer, but a table access that the core had
taken up and not yet answered was not: the next access completed with the
old access's read data, and a write was lost. The case is in the low-power
revision at both grades and in the frozen die with the presetn ECO.

1 Fix
-----

``eco/presetn_request.patch`` applies after ``eco/presetn_fix.patch``. The
core's synchronized request (``u_regs.u_req_sync``) returns to pclk through
a synchronizer of its own, ``u_apb.u_req_seen_sync``, which presetn clears
like the others and which the sampled flops of r37 wait for. evp_apb takes
up an access for the core, and loads the holding registers, only while that
request is low. An access that arrives while the core still holds a request
waits in its access phase with pready low, and it is taken up at the edge at
which req would have risen anyway, since the core lowers its request one
core_clk cycle before ack. IRQ_ENABLE and the refusals while the core is in
reset do not wait. The new crossing has its max_delay and hold false path
in ``constraints/evp_common.sdc``, applied only where the synchronizer
exists, and a synchroniser entry in the four configurations of the parts.
``rtl/`` stays frozen.

2 Test
------

``tests/presetn`` gained the table-stopped case: a table read or write of
word 0 (A), core_clk stopped after 1 to 11 core_clk edges from A's setup
edge, presetn for 400 ns, and a read or write of word 1 (B) set up in each of
the first nine pclk cycles after the release, at ten core_clk phases (3,960
points). On the RTL the core has the request in its first flop at edge 1,
sees it at edge 2, takes the access up at edge 3, runs the table access
over edges 4 to 7 and raises ack at edge 8. ``make presetn-test`` now also
builds the released RTL with ``eco/presetn_fix.patch`` alone. The failing
points are listed below (6,440 points in all).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Design
     - clock-stopped
     - table-stopped
     - both-resets
     - core-first
   * - Mended RTL of both dies
     - 0 of 80
     - 0 of 3,960
     - 0 of 1,200
     - 0 of 1,200
   * - Released RTL with ``eco/presetn_fix.patch`` alone
     - 0
     - 1,980
     - 0
     - 0
   * - Released RTL
     - 80
     - 2,620
     - 640
     - 0

With the fix-only RTL, a stop of 3 to 7 gives B the answer of A (a read of
word 1 returns word 0's 0x11111111, a write of word 1 is lost), and a stop
of 2 makes the core apply B's address and data in place of A's. A copy of
the mended RTL without the holding-register hold-off fails 180 points (a
write A at stop 2 is lost), and one without the take-up hold 3,680.
``make presetn-gates`` passes on the synthesis and both ECO netlists of the
frozen die and on the revision's synthesis and routed netlist (0 of 6,440
points failing on each).

3 ECO of the frozen die
-----------------------

``eco/presetn_eco.tcl`` now places nine cells in free sites of each frozen
database in one stage: the tie and the two sampled flops of r37 with the
and2 on psel, the two flops of ``u_req_seen_sync`` beside the request flop,
an or2 in front of the B1 input of pending's next-state o21ai (the inverted
core_start), an and2b after the and2 that makes the holding registers'
capture enable, and a buf_2 beside ``u_regs.u_req_sync.q``. Both stages
placed every cell in the first attempt and routed in four clean rounds.

The first version had no buffer, and its sign-off failed the slew check on
the core's request net, which then ran 270 um to the new synchronizer from
an sdfrtp_1 output:

.. code-block:: text

   slew/func/ss_100C_1v60: 4 pins over; worst u_apb.u_req_seen_sync.meta$_DFF_PP0_/D 0.8668 ns (at most 0.75), rebuffer3537/A 0.8659 ns (at most 0.75)

The buffer takes the held net's new pin beside its driver and drives the
branch on a net of its own. ``make presetn-checks`` gave ``presetn checks:
12 passed, 0 failed`` (banned cells, hold share, scan shift, equivalence
with the patched RTL, clock report and route check of each stage, and
PRESETN GATES PASS).

4 Low-power layout
------------------

The revision was laid out afresh from synthesis with the four patches. Its
first layout, with the settings of r37, gave SIGNOFF PASS at 102.4 MHz
(setup +1.456 ns, hold +0.063 ns) but failed the project's clock report,
whose bound is 2% of the period (0.195 and 0.174 ns). The runs that
followed are listed below, each a layout from synthesis or from detailed
route with one change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Clock report
   * - Settings of r37
     - pixel registers 0.228 ns late at ss (six registers that the third
       balance round moved onto a clkbuf_2, with no round after it);
       clock slew 0.162 ns at the typical corner; g_bank[1] clk0 0.185 ns
       after its registers (fails the fast grade)
   * - A fourth balance round
     - the late buffer removed; pixel registers 0.209 ns early (three
       registers behind a buf_6 leaf with no later tree net in reach)
   * - Pixel leaf buffers sized by the balance, any size
     - pixel registers 0.197 ns off; clock slew 0.277 ns at typical behind
       clkbuf_1 leaves
   * - Only leaves beyond 0.16 ns, at least clkbuf_2
     - pixel registers 0.143 ns off; g_bank[1] clk0 0.185 ns (fast)
   * - The macro's clock gate sized up
     - 0.003 ns gained on placement estimates, 0.182 ns; dropped
   * - Branches below one that no buffer suits judged in turn
     - pixel registers 0.157 ns, macro pins within bound; clock slew
       0.156 ns at typical on nine registers behind a clkbuf_2 that showed
       0.244 ns at ss
   * - Slew bound for sizing up a leaf 0.23 ns at ss (was 0.25)
     - passes at both grades: pixel registers 0.157 ns off the mean at ss,
       clock slew at most 0.133 ns at typical

The options are in ``flow/clock_balance.tcl`` and only the revision sets
them (``flow/layouts/lowpower.mk``), so every other layout runs as before.
The last layout's spare stage found no antenna fault before or after, and
``make lowpower-checks`` gave ``lowpower checks: 6 passed, 0 failed``.

5 Sign-off
----------

The runs below were made on the development build, one at a time, with
the layouts above (ECO scripts at commit e7d1829, layout settings at commit
b2797e2). The first run of evp_presetn judged the ECO before its buffer
(section 3). Each --release run includes the record check against the
figures renewed just before it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run signoff/evp_presetn.toml --record``, ECO without the
       buffer
     - ``SIGNOFF FAIL evp_presetn: 29 passed; failed: electrical``
   * - ``signoff run signoff/evp_presetn.toml --release``
     - ``SIGNOFF PASS evp_presetn: 31 passed``, record 17 of 17
   * - ``signoff run signoff/evp_eco_presetn.toml --record --only
       sdc,exceptions,constrained``, then ``--release``
     - ``SIGNOFF PASS evp-eco-presetn: 31 passed``
   * - ``signoff run signoff/evp_compact_lp.toml --record``, first layout
     - ``SIGNOFF PASS evp_compact_lp: 30 passed``, setup +1.456 ns, hold
       +0.063 ns (its clock report failed, section 4)
   * - ``signoff run signoff/evp_compact_lp.toml --record --only
       size,placement,routing,power,slack,sdc,exceptions,constrained``,
       then ``--release``
     - ``SIGNOFF PASS evp_compact_lp: 31 passed``, record 17 of 17
   * - The same for ``signoff/evp_fast_lp.toml``
     - ``SIGNOFF PASS evp_fast_lp: 31 passed``
   * - ``make presetn-checks``
     - ``presetn checks: 12 passed, 0 failed``
   * - ``make signoff-lowpower`` (checks and benches of the revision)
     - ``lowpower parts: 9 passed, 0 failed``
   * - ``make LAYOUT=lowpower lowpower-grade-checks`` with each grade's
       release run
     - ``lowpower checks at compact: 4 passed, 0 failed`` (current density
       34.7%); ``lowpower checks at fast: 4 passed, 0 failed`` (35.9%)
   * - ``make acquisition-power``
     - 144.7 and 158.7 mW over 4,096 cycles, workload 0.4% under sign-off's
   * - ``make views-frozen_presetn views-eco_presetn views-compact_lp
       views-fast_lp``
     - four sets written and checked

The figures are listed below against those of r37.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - evp_presetn
     - evp_eco_presetn
     - evp_compact_lp
     - evp_fast_lp
   * - Setup slack at ss, func / shift
     - +1.003 / +1.206 ns (same)
     - +0.733 / +1.013 ns (same)
     - +1.456 / +1.656 ns (+1.773 / +1.865)
     - +0.371 / +0.571 ns (+0.688 / +0.780)
   * - Hold slack at ff
     - +0.114 ns (same)
     - +0.101 ns (same)
     - +0.063 ns (+0.140)
     - +0.063 ns (+0.140)
   * - Clock skew, port skew at ss
     - 0.361, 0.203 ns (same)
     - 0.453, 0.190 ns (same)
     - 0.698, 0.203 ns (0.455, 0.186)
     - 0.698, 0.203 ns (0.455, 0.186)
   * - Power at the workload
     - 128.3 mW (same)
     - 129.1 mW (same)
     - 72.9 mW (72.8)
     - 76.1 mW (76.0)
   * - Synthesized cells
     - 27,430 (27,519)
     - 27,430 (27,519)
     - 28,025 (28,310)
     - 28,025 (28,310)
   * - Cells added by the ECO, nets rerouted
     - 9, 16 (4, 8)
     - 9, 16 (4, 8)
     - not an ECO
     - not an ECO

The revision's hold slack falls from +0.140 to +0.063 ns, on
g_bank[7].u_bank.stage_update[1] to [2], and its fast grade's setup slack
from +0.688 to +0.371 ns, on g_correct[1].u_correct.difference_q[16] to
sum_q[26] in the correction datapath. The layout's clock tree is new, with
a core_clk insertion delay 0.6 ns longer at ss than r37's. Neither change
was traced further.

6 Not run
---------

* ``make signoff`` on a clean clone was not run with this change, so no
  one run has rebuilt and judged every part from committed files. The
  release bars of evp, evp-eco, evp_compact_fix and evp_fast_fix were not
  run again, and release 1.5 is not released.
* The figures of evp_eco_presetn, evp_compact_lp and evp_fast_lp were
  renewed by runs of the changed checks only, and those of evp_presetn by
  the whole run of the ECO before its buffer. Each release run then held the
  final layout within 2% of them.
* The four flops of the frozen die's ECO stay outside the scan chains.
* The clock balance options were tried on this one layout of the revision,
  in the seven runs of section 4.
