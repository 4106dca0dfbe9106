r19 Kit-update ECO of the frozen layout
=======================================

The ECO (eco/eco.tcl, doc/eco.rst) was run by ``make kit-update eco`` on the
frozen database of r18 and judged by ``signoff run signoff/evp_eco.toml``
at the scaled extraction rules, with ``make eco-checks`` for the project's
own checks.

1 ECO on r18
------------

From the ECO's log::

    [INFO ECO-0920] Banned instances before: 150
    [INFO ECO-0936] Replaced 57 banned clock cells, 33 of them by two cells.
    [INFO ECO-0932] Removed 21 delay cells of the hold repair.
    [INFO ECO-0933] Rebuilt 0 mux4 cells from mux2 cells, each proved equal.
    [INFO ECO-0920] Banned instances after: 0
    [INFO ECO-0935] Cells added 492, removed 21, resized 146; 633 hold buffers of 2751.4 um2.

The banned instances of the frozen layout are listed below by kind.

==================  ======  =====
Cell                Frozen  ECO
==================  ======  =====
buf_16                   3      0
clkbuf_16               10      0
clkinv_16               32      0
inv_16                  41      0
clkdlybuf4s25_1          1      0
clkdlybuf4s25_2          5      0
clkdlybuf4s50_1         19      0
dlygate4sd1_1           12      0
dlygate4sd2_1            4      0
dlygate4sd3_1           23      0
mux4_*                   0      0
Total                  150      0
==================  ======  =====

``make eco-checks`` passed five of six parts: no banned instance in the
netlist or the DEF, the mux4 test, hold share 0.63%, the scan shift of all
16 chains and the equivalence of the ECO netlist with the RTL. The clock
report failed at ss_100C_1v60 (it extracts with the platform's rules, so
at the old capacitance)::

    FAIL: pixel registers lie 0.217 ns off the mean of core_clk (at most 0.195)
    FAIL: g_bank\[4\].u_bank.u_sram.u_sram/clk1 lies +0.273 ns off its registers (at most 0.195)
    FAIL: u_tables.g_table\[2\].u_sram.u_sram/clk0 lies -0.199 ns off its registers (at most 0.195)
    FAIL: u_tables.g_table\[2\].u_sram.u_sram/clk1 lies -0.239 ns off its registers (at most 0.195)

It stands in signoff/pending as eco-clock-report.

2 First sign-off run (r19a)
---------------------------

Sign-off of that ECO passed lock, design, size, structure, equiv,
crossings, antenna, frozen, bench, parasitics, corners, slack, placement
and coverage, and failed electrical::

    FAIL  electrical   17 of 19 items passed, 523 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst _26664_/A2 0.9241 ns (at most 0.75), remap18136/A2 0.9241 ns (at most 0.75)

The net is driven by a frozen inv_16 that the ECO stepped down to inv_12.
The repair before routing had seen it within the limit on the estimate.
The run was stopped there, and the ECO now repairs the limits on the
extracted route as well, ahead of its last hold repair.

3 Second sign-off run (r19b)
----------------------------

The ECO was run again with that repair (commit 6cf7ebe) and judged by a
whole run, ``signoff run signoff/evp_eco.toml -j 8 --record``::

    SIGNOFF FAIL evp-eco (not signed off): 29 passed; failed: electrical
    FAIL  electrical   17 of 19 items passed, 541 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst hold19109/A 0.7626 ns (at most 0.75), rebuffer615/X 0.7626 ns (at most 0.75)

Every other check passed, frozen (ports, pins, pin order, outline and
logic kept), drc and lvs among them. rebuffer615 is a buf_1 behind the
input buffer of a pixel port that drives a hold buffer of the ECO. A third
trial (r19c) repaired the limits again after the last hold repair with a
10% margin; ``--only electrical,slack`` gave the same two pins, so that
change was not kept and the miss stands in signoff/pending
(evp-eco:electrical). The figures of r19b at the scaled rules are compared
below with those of the frozen layout at the kit's rules (r18).

.. list-table::
   :header-rows: 1
   :widths: 44 20 20

   * - Figure
     - r18 (frozen)
     - r19b (ECO)
   * - Setup, ss, func / shift (ns)
     - +1.003 / +1.206
     - +0.340 / +1.022
   * - Hold, ff (ns)
     - +0.114
     - +0.124
   * - Clock skew, port skew, ss (ns)
     - 0.361, 0.203
     - 0.517, 0.284
   * - Static IR drop, worst rail
     - 0.23%
     - 0.23%
   * - Power, typical (mW)
     - 128.3
     - 128.9
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Hold share (%)
     - 0.27
     - 0.63
   * - Banned instances
     - 150
     - 0

Not run: the combined make signoff with the ECO half, and
``signoff run --release`` on either configuration.
