r24 Sign-off of release 1.1
===========================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the frozen layout, its ECO
and the compact layout from an empty build folder at commit a94ba19, ran
the sign-off of each and the project's own checks, and built the three
view sets. It took 81 minutes and ended::

    SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS evp_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 25 passed, 1 failed

The one failure was the ECO's own clock report at ss_100C_1v60::

    FAIL: g_bank\[4\].u_bank.u_sram.u_sram/clk1 lies +0.210 ns off its registers (at most 0.195)
    eco checks: 5 passed, 1 failed

1 Cause and fix
---------------

The drive sizing of r22 reroutes long nets near bank 4, and the clock
pin 1 of bank 4, alone on a leaf buffer (buf_2) of the ECO's tree, came
0.210 ns after its 11 registers. Sign-off's own clock bars passed
(port skew 0.190 ns against 0.5 ns). The ECO gave early macro clock pins a
buffer but had no move for late ones. It now moves a pin that is later
than its registers by more than 0.08 ns to an earlier tree net within
300 um, the net in front of its own leaf buffer first, and removes a
buffer left without loads (commit c9c73ce)::

    [INFO ECO-0945] g_bank\[4\].u_bank.u_sram.u_sram/clk1 at  3.575 ns against  3.342 ns of 11 registers: moved from clknet_leaf_178_core_clk to clknet_11_14__f_core_clk for -0.306 ns
    [INFO ECO-0947] Removed clkbuf_leaf_178_core_clk, left without loads.
    [INFO ECO-0946] Moved 3 late macro clock pins to earlier tree nets.

r24b ran the ECO half of ``make signoff`` again at c9c73ce on the frozen
database of r24, which it read and left as it was: ``make kit-update eco``,
``signoff run signoff/evp_eco.toml --record``, ``make eco-checks``,
``make eco-current-density`` and ``make views``::

    SIGNOFF PASS evp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 6 passed, 0 failed
    CURRENT DENSITY PASS: worst 66.0% of the limit, via4 of vccd1 at (75.38, 826.88)
    views check build/handoff/eco: pass, 11 views

2 Figures
---------

The figures of the three layouts are listed below, from sign-off's reports
and the project's checks. The frozen layout came out equal to r21 in every
figure.

====================================  ==============  ==============  ==============
Figure                                Frozen (r24)    ECO (r24b)      Compact (r24)
====================================  ==============  ==============  ==============
Setup slack, ss, func / shift         +1.003, +1.206  +0.733, +1.013  +0.925, +1.196
Hold slack, ff                        +0.114          +0.101          +0.086
Clock skew, port skew at ss           0.361, 0.203    0.453, 0.190    0.416, 0.191
Router violations, DRC, LVS           0, 0, pass      0, 0, pass      0, 0, pass
Static IR drop, worst rail            0.23%           0.23%           0.22%
Power at the workload, typical        128.3 mW        129.1 mW        130.6 mW
Utilization                           57.4%           57.4%           68.0%
Wire length                           2.766 m         2.769 m         2.873 m
Synthesized cells                     27,489          27,489          27,366
Cells added, removed, resized         none            483, 24, 155    layout afresh
Hold-buffer share                     0.27%           0.55%           1.03%
Current density, worst via            65.7%           66.0%           72.2%
Clock report, worst at ss (ns)        pass            pass            pass, 0.190
Banned cells                          150             0               0
====================================  ==============  ==============  ==============

The ECO's worst setup path at ss moved from +0.269 ns (r21) to +0.733 ns.
Against r22, the moves of the late macro clock pins cost 12 ps of setup in
func mode.

3 Not checked
-------------

The whole ``make signoff`` was not run again after c9c73ce, so the frozen
and compact figures come from a94ba19, whose flow and sign-off files equal
those of c9c73ce (the commit changes the ECO scripts and a document only).
``signoff run --release`` was not run on any of the three configurations.
