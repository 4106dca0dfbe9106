r07 Clock tree and the macro clock pins
=======================================

The clock tree step builds one core_clk tree over every register and the 24
clock pins of the 12 macros, and a pclk tree over the 92 APB registers. The
skew limit of the tree builder (tools/README.rst) and the balance of the
macro clock pins against their own registers were decided in these trials.
Timing is functional mode with placement wires, before the repair of the
step. The builder's own lines are in tools/logs/r07_clock_tree.txt.

1 Skew limit
------------

On the r05 placement, a limit of 0.3 ns or more gave the same tree as no
limit, with an insertion delay of 3.06 to 3.17 ns and 108 ps of skew. A
limit of 0.25 ns or less made the builder keep back a reserve for routing
that the limit could not hold, and it built a fully balanced tree four
levels deeper. The extra 0.9 ns of insertion delay came out of the clock
gates, whose CLK pins sit high in the tree, so the enable paths of the
gates lost about 0.5 ns::

    Endpoint: u_tables.g_table[2].u_gate.u_gate
    (rising clock gating-check end-point clocked by core_clk)
      2.675   12.440   clock network delay (propagated)
                0.610   slack (MET)

The table below compares the two trees.

=========================  ==============  ==============
Figure                     Limit 0.3 ns    Limit 0.2 ns
=========================  ==============  ==============
Insertion delay (ns)       3.06 to 3.17    3.92 to 3.98
Tree skew (ps)             108             64
Clock buffers              1,119           1,226
Setup WNS (ns)             +1.10           +0.61
Hold WNS, fast (ns)        -0.07           -0.15
=========================  ==============  ==============

The flow keeps a limit of 0.39 ns, twice the 2% of the period within which
every register of a port path must lie of the mean arrival.

2 Macro clock pins
------------------

The builder takes the macro clock pins for plain sinks at the ends of their
branches, and they arrived up to 0.19 ns after the registers that load and
capture them. flow/clock_tree.tcl tries each pin that lies more than 0.05 ns
off on the five free tree nets within reach that should match best, and
keeps the net that gives the smallest offset.

The first version judged only the moved pin. It hung the clk0 pin of bank 3
on a branch net 300 um away, whose slew then delayed every register below
it, and the clock report of the routed layout failed::

    FAIL: g_bank\[1\].u_bank.u_sram.u_sram/clk0 lies +0.318 ns off its registers (at most 0.195)

The script now also times the loads of the candidate net and refuses a move
that delays them by more than 20 ps. In r09 it moved 8 of the 24 pins.

3 Not checked
-------------

Each limit was tried on one placement. The 20 ps bound on the loads is
judged with placement wires, and the routed offsets in r09 reach 0.17 ns at
the slow corner, which is inside the 0.195 ns bound but above the 0.05 ns
that the script aims for.
