r09 Full-size layout through detailed route and GDS
===================================================

This run took evp from a clean build folder through synthesis, placement,
the clock tree, global and detailed route, antenna repair, fill and the GDS
merge, with the settings of r07 and r08, and judged it with the project's
checks and with sign-off's slack and electrical groups. It is the reference
for later layouts. The tools' lines are in tools/logs/r07_clock_tree.txt and
tools/logs/r09_route.txt.

1 Commands
----------

Each target below was run in this order on a clean ``build/evp``, with 8
threads in every tool.

==========================  =========  ======
Command                     Wall (s)   Result
==========================  =========  ======
``make synth``              3.8        pass
``make synth-units``        5.7        pass
``make floorplan``          3.9        pass
``make place``              17.9       pass
``make groute``             2.5        pass
``make cts``                19.4       pass
``make route-global``       7.5        pass
``make route-detail``       10.0       pass
``make final``              8.8        pass
``make gds``                14.1       pass
``make route-pictures``     6.6        pass
``make clock-report``       14.1       pass
``make hold-share``         1.8        pass
``make route-check``        10.2       pass
``make route``, again       7.7        pass
``make ci-route``, again    28.8       pass
``make ci-flow``, again     86         pass
==========================  =========  ======

The sign-off groups were run on the final DEF and GDS with
``signoff run signoff/evp.toml --only slack,electrical --out build/signoff_slack``
(136 s, 45 of 45 slack items and 19 of 19 electrical items passed).

2 Timing
--------

The flow's own timing uses the platform's extraction rules on routed
layouts, and sign-off extracts afresh with the kit's rules. The table below
gives the worst slack of functional mode at each stage.

==============  ===========  ===========  ==========  ==========
Stage           Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============  ===========  ===========  ==========  ==========
Placement       +1.413                    +0.291
Clock tree      +1.23        +3.51        +0.46       +0.146
Global route    +0.94        +3.40        +0.46       +0.15
Detailed route  +1.10        +3.41        +0.40       +0.12
Final           +1.08        +3.41        +0.39       +0.12
Sign-off        +0.955       +3.457       +0.307      +0.061
==============  ===========  ===========  ==========  ==========

Placement is timed with ideal clocks at the slow corner alone, and every
later stage with propagated clocks. Sign-off's worst setup path runs from
table 1 to the correction of lane 2, across the logic band::

    setup/func/ss_100C_1v60  0.95534 ns, u_tables.g_table[1].data_line[3][0]$_DFF_P_/Q
                             to g_correct[2].u_correct.difference_q[15]$_DFF_P_/D
    hold/func/ff_n40C_1v95   0.061054 ns, scan_in[4] to g_bin[1].u_bin.delay_group[1][0]$_DFF_P_/SCD

Shift mode gave +1.148 ns of setup and +0.061 ns of hold at sign-off.

The whole sign-off run r06 judged an earlier pass of the same flow, which
still had the centre gap blockage of r08 and moved three macro clock pins
onto leaf nets alone. The table below compares its figures with this run.

==============================  ========  ========
Sign-off figure (ns)            r06       r09
==============================  ========  ========
Setup, func, ss_100C_1v60       +1.353    +0.955
Setup, shift, ss_100C_1v60      +1.506    +1.148
Hold, ff_n40C_1v95              +0.057    +0.061
==============================  ========  ========

The placement is another draw without the blockage, and the path from
table 1 to the correction of lane 2 across the logic band now sets the
slack. No single cause of the 0.4 ns was isolated.

3 Layout
--------

The figures of the layout are listed below.

====================================  =========================================
Figure                                Value
====================================  =========================================
Global route overflow                 134 tracks on 130 gcell edges
Router DRC markers                    0 (after the 9th pass)
Antenna faults after global route     283, repaired (53 diodes, 34 repeaters)
Antenna faults after detailed route   570, repaired (592 bridges, 15 diodes)
Antenna faults at the end             0
Hold buffers                          553 cells, 3,147 um2, 0.69% of cell area
Cell area                             453,818 um2
Utilization                           51.2% (cells, taps and macros)
Wire                                  3,197,645 um, 334,983 vias
====================================  =========================================

The route check (``make route-check``) found no unmatched constraint, no
unconstrained pin, no illegal macro, no loose supply pin, no unrouted net
and no router marker in either mode.

4 Clock
-------

The clock report gives the midpoint arrival of the registers of each port
group against the mean of their clock, and of each macro clock pin against
its own registers. The table below lists the slow corner of the routed
layout.

==========  =========  =====  ==========  ==========  =========  =========
Group       Clock      Sinks  Mean (ns)   Skew (ns)   Off mean   Slew (ns)
==========  =========  =====  ==========  ==========  =========  =========
All         core_clk   7,626  3.370       0.491       0.284      0.194
All         pclk       92     0.577       0.006       0.003      0.115
Pixel       core_clk   115    3.246       0.224       0.159      0.192
Readout     core_clk   38     3.368       0.019       0.011      0.151
APB         pclk       82     0.577       0.006       0.003      0.115
==========  =========  =====  ==========  ==========  =========  =========

The macro clock pins lie between -0.153 and +0.167 ns of their registers at
the slow corner, -0.101 and +0.103 ns at the typical one and -0.078 and
+0.071 ns at the fast one. The largest clock slew at the typical corner is
0.128 ns.

5 Not checked
-------------

The core_clk registers spread over 0.49 ns at the slow corner once routed,
against the 77 ps that the tree builder estimated. The latest lie in the
register file near the centre gap, under the hot spot of r08, and the port
groups stayed inside their bound, so the spread was not chased further.

The clock report and the route check time with the platform's extraction
rules, not sign-off's, and the route check judges only the slow corner for
setup and the fast one for hold.

The global route still overflows by 134 tracks against the reduced capacity
(r08).

Detailed routing, antenna repair and fill ran once. DRC, LVS, antenna,
routing, grid and the other sign-off groups were left to the whole sign-off
run. Metal fill was streamed to the kit's fill layers, but the density rules
were not run.

The clock report was seen to fail on a copy of the tree stage's database
with the clk1 pin of bank 5 moved to a net near the root (+1.925 ns at the
slow corner). The hold share was seen to fail on a copy of the final DEF
with 3,000 buffers renamed as hold buffers (4.75%). The route check was
seen to fail on a copy of the final database with a macro moved 3 nm, a
supply pin and a net's wires taken off, a constraint renamed and one router
marker (7 failures), and on a period cut to 6 ns (-2.681 ns of setup),
which passed as open once signoff/pending listed it.
