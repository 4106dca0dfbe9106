r20 ECO rounds on the extracted route
=====================================

Development runs of ``make eco`` on the frozen database of r18 (rebuilt
from 0836e84 by ``make gds``, same figures), each in its own build folder
with the kit files of ``make kit-update``, and judged by
``signoff run signoff/evp_eco.toml -D layout=... --only electrical,slack``
and by the project's clock report at the kit's RC and scaled rules
(``make clock-report CLOCK_SET_RC=... CLOCK_RCX_DIR=...``, commit 11ffa0f).
They led to commit 56560f5. The whole sign-off of that commit is r21.

1 The slew miss of r19b
-----------------------

r19b left two pins at 0.7626 ns against the 0.75 ns limit at
ss_100C_1v60: rebuffer615 (buf_1) drives net599 to the hold buffer
hold19109, which the last hold repair placed 155 um away. That repair ran
after the routed layout was extracted, and a net that a repair makes has no
parasitics until it is routed, so it saw the new net without wire.

r20a added rounds after the last route: extract, repair the limits with
the flow's 10% margin, route the changed nets. Round 1 changed 2 cells,
round 2 none, and sign-off still read 0.7626 ns on the same pins. The ECO's
own extraction of that net read 0.599 ns. The two parasitic files differ
net by net::

    net599, total capacitance   ECO extraction 29.6 fF   sign-off 38.8 fF

Over the 18,642 nets above 5 fF, sign-off's total over the ECO's has a
median of 0.914, 1% of nets below 0.763, and 1% above 1.101, 0.1% above
1.212, the largest 1.368. Sign-off extracts in a program of its own
version, whose database the layout program does not read (schema 0.129
against 0.139), so the two extractions are not the same code. The ECO keeps
its own extraction and a margin of 25% on the limits of those rounds
(ECO_LIMIT_MARGIN), which covers the ratios seen on all but the last
nets.

2 Runs
------

Sign-off figures are from ``--only electrical,slack`` at the scaled rules,
the clock report's from the project's report at ss_100C_1v60 with the
kit's RC (bound 0.195 ns). The frozen layout itself reads pixel registers
0.129 ns off the mean there, and passes.

======  ==============================================  ==========  =========  ====================================
Run     Change                                          Setup (ns)  Slew       Clock report, ss (kit RC)
======  ==============================================  ==========  =========  ====================================
r19b    single repair after the last route              +0.340      2 over     pixel 0.263, 3 macro pins 0.197 to
                                                                               0.306
r20a    limit rounds, 10% margin                        +0.340      2 over     as r19b
r20b    r20a and one match of the clock cells again     not run     not run    pixel 0.218, table 2 clk0 -0.403,
        on the route (mean of each cell's loads)                               table 3 clk0 -0.235
r20c    r20b, limit rounds with 25% margin              -0.336      pass       not run
r20d    clock match per load pin, pairs sized apart     not run     not run    pixel 0.246, 69 clock pins over
                                                                               150 ps at typical
r20e    repair rounds: limits, setup and hold           +0.235      pass       not run
r20f    r20d and r20e, matched at the next stage's      +0.279      pass       pixel 0.204, bank 4 clk1 +0.227
        output, slew at most 1.10 of the frozen tree's
r20g    r20f, cloning late single cells on the route    +0.269      pass       table 2 clk0 -0.203
r20h    r20g, clock buffer for macro pins early by      +0.269      pass       pass (pixel 0.175, readout 0.167)
        more than 0.08 ns
======  ==============================================  ==========  =========  ====================================

Hold at ff_n40C_1v95 was +0.112 to +0.124 ns in every judged run.

Findings, in the order met:

- r20c: without a setup repair after the clock rounds, a branch of
  ``_00781_`` came early at ``u_common_mode.group_carry_q[8]`` and the
  slew repair put three load buffers on ``g_correct[6].u_correct.value[2]``;
  setup -0.336 ns. Setup is now repaired in every round on the route.
- r20b, r20d: matching a cell's loads by their mean let one half of a pair
  come 0.11 ns late while the other came early, and matching at the load
  pin itself missed that a weaker driver slows the next stage through its
  input slew (``clkbuf_4_0_0_core_clk``: its load pin on time, the next
  stage's output 0.15 ns late). Weaker cells chosen to slow a branch broke
  the 150 ps clock slew at typical.
- r20f: after four rounds, sizing alone left single cells up to 0.19 ns
  late (``clkbuf_4_1__f__00790_``, ``clkbuf_4_5__f__00790_``: strength 12
  in place of clkinv_16, the strongest allowed). r20g clones such cells on
  the route (nine cloned).
- r20g: ``u_tables.g_table[2].u_sram.u_sram/clk0`` came 0.203 ns before its
  63 registers. r20h gives it a clkbuf_4 (to 0.015 ns) and
  ``g_table[3]/clk0`` a clkbuf_2, as the flow's global-route hook does;
  ``g_bank[6]/clk0`` (0.084 ns early) kept none, since no buffer came
  closer.

From the ECO's log of r20h::

    [INFO ECO-0938] Clock round 1 on the extracted route: 30 cells resized.
    [INFO ECO-0938] Clock round 2 on the extracted route: 21 cells resized.
    [INFO ECO-0938] Clock round 3 on the extracted route: 14 cells resized.
    [INFO ECO-0938] Clock round 4 on the extracted route: 1 cells resized.
    [INFO ECO-0942] Gave 2 macro clock pins a clock buffer.
    [INFO ECO-0937] Repair round 1 on the extracted route: 130 cells new or resized, 222 nets changed.
    [INFO ECO-0937] Repair round 2 on the extracted route: 7 cells new or resized, 14 nets changed.
    [INFO ECO-0937] Repair round 3 on the extracted route: 5 cells new or resized, 10 nets changed.
    [INFO ECO-0937] Repair round 4 on the extracted route: 1 cells new or resized, 2 nets changed.
    [INFO ECO-0935] Cells added 518, removed 21, resized 158; 611 hold buffers of 2582.5 um2.

The clock rounds stop at four with one cell still moving, and the repair
rounds at four with two nets changed in the last; both are left as they
are, since the final extraction and sign-off judge the result.
