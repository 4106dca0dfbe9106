=============================
Aberaeron-EVP Event Processor
=============================

--------------
Kit-Update ECO
--------------

1 Design
========

The frozen layout of evp (sky130hd, die 3,536 x 1,768 um, 12 SRAM macros,
core_clk at 9.766 ns) takes the late kit update by an ECO on its routed
database. The update bans the delay cells, the mux4 family and the strength
16 buffers and inverters, and raises the wire capacitance as described in
doc/kit_update.rst. The frozen RTL, constraints and flow scripts stay as they
are, so ``make final`` still builds the frozen database, and the ECO is a
script that the place-and-route tool runs on a copy of it.

``make eco`` reads ``ECO_FROZEN`` (default ``build/evp/final``) and the kit
files in ``ECO_KIT`` (default ``build/eco/kit``, written by ``make
kit-update``), and writes the files below to ``ECO_BUILD/final``.

=======================  ======================================================
File                     Contents
=======================  ======================================================
``evp.odb``, ``.def``    ECO database and its DEF
``evp.v``                ECO netlist
``evp.gds``              GDS, by the same merge as the frozen layout's
``eco.log``              Log of the ECO, with one line for each clock cell
``reports/``             Banned cells before and after, cells added, removed
                         and resized, timing of each round, and timing of each
                         mode for the frozen and the ECO database
=======================  ======================================================

``make eco-checks`` runs the project's own checks on the ECO database, each
in a folder of its own under ``ECO_BUILD``. Sign-off uses
``signoff/evp_eco.toml``, which includes the same locked limits as the
frozen layout and extracts every corner with the scaled rules.

2 Steps
=======

Every banned instance is found by querying the masters of the database
against ``banned_cells.txt``, so the script serves any later copy of the
frozen database. The steps run in the order below.

=====  ========================================================================
Step   Action
=====  ========================================================================
1      Read both corners (ss_100C_1v60 and ff_n40C_1v95 with the SRAM views),
       the flow constraints, the kit's don't-use list and RC, and extract the
       frozen database with the scaled rules of each corner
2      Remove the metal fill and the filler cells, and open an incremental
       global route
3      Replace each banned delay cell in front of a macro clock pin by the
       allowed clock buffer, or none, that brings the pin closest to the mean
       of its registers
4      Replace each banned cell of the clock trees, root first, by the allowed
       cell that brings the arrivals where its loads hand the clock on (the
       next stage's output, or a register or macro clock pin) closest to
       those of the frozen tree at the new capacitance, edge by edge, without
       raising the slew at its loads by more than 10%; or by two cells beside
       each other that take one side of the loads each, each sized for its
       own half
5      Step the strength 16 buffers and inverters of signal nets down to
       strength 12
6      Remove the delay cells of the hold repair, and turn the other delay
       cells (port buffers sized up by the frozen repair) into buffers of the
       same drive
7      Rebuild each mux4 from two mux2_1 and a mux2 of its own drive, after
       proving the cone equal over all 64 input values from the Liberty
       functions
8      Repair slew and load, size the drivers of long nets for their loads,
       repair setup at ss_100C_1v60 and hold at ff_n40C_1v95 with a hold
       margin of 0.05 ns on top of the SDC's 0.05 ns uncertainty
9      Legalize with every unchanged cell locked, destroy the wires of every
       net whose pins changed or moved, close the incremental route, repair
       antennas on the global routes and route in detail
10     Extract the route and match the replaced clock cells again on it, in
       up to four rounds (resize; clone a single cell whose loads stay more
       than 30 ps late; route the changed nets; extract)
11     Give each macro clock pin that comes more than 0.08 ns before its own
       registers the clock buffer (clkbuf_1 to clkbuf_8) that brings it
       closest, move each that comes more than 0.08 ns after them to an
       earlier tree net within 300 um, remove a leaf buffer left without
       loads, route and extract
12     Repair in rounds on the extracted route until a round changes no net
       (at most four): slew and load with a 25% margin, the drivers of long
       nets, setup, hold; route the changed nets and extract them
13     Place fillers, add metal fill, connect supplies, and write the
       database, its DEF, the netlist and the reports
=====  ========================================================================

The clock cells are matched on the rising and the falling arrival,
because behind an inverter the falling edge carries the clock, and where
the loads hand the clock on, because a weaker driver slows the next stage
through its input slew while its own load pins stay on time. A single
strength 8 inverter in place of clkinv_16 left its loads up to 0.06 ns
late, so the cell is cloned wherever no single allowed cell comes within
10 ps. The estimate before routing sees neither the wires of the new nets
nor the stubs to the clones, so the match is made again on the extracted
route (step 10), as are the repairs (step 12): a net that a repair makes
has no extracted parasitics until it is routed. The 25% margin of step 12
covers the difference between the ECO's extraction and sign-off's, which
read single nets up to 37% apart (runs/r20_eco_rounds.rst). The frozen
trees of r12 and r18 hold no delay cell before a macro clock pin and no
mux4, so steps 3 and 7 found nothing there. ``make eco-mux4-test``,
which ``make eco-checks`` runs too, places two mux4 in memory on the frozen
database and passes only if the query finds both, both are rebuilt and the
proof fails for a cone with the selects exchanged.

The repair of slew and load sizes its buffers, and the driver in front of
them, for the slew limit alone, and the setup repair stops at zero slack.
In r21 this left a lane driver stepped down from inv_16 as clkinv_8 behind
a buf_2 and a buf_4 on its 1.6 mm net, and the worst path at +0.269 ns
(runs/r22_eco_margin.rst). Steps 8 and 12 therefore size each buffer and
inverter that the ECO added or resized again for its net, with the limits
below. It takes the allowed master of its function that brings the latest
arrival at its loads earliest, counting the load of its input on the net
before it, and the narrowest master within the tolerance of that one. A
master is refused where it lowers the setup slack of the other loads of its
input net or takes the hold slack at its own loads under the hold margin.
Clock cells and hold buffers are never sized by this step.

========================  ============  ======================================
Limit                     Value         Reason
========================  ============  ======================================
Span of the net's pins    150 um        Takes in the net of load_slew18961
                                        of r21, which spans 184 um
Setup slack of the cell   under 1.0 ns  Cells with more gain nothing, and the
                                        port buffers among them delay for hold
Tolerance                 10 ps         As in the match of the clock cells
========================  ============  ======================================

3 Results
=========

The figures below come from run r21 (runs/r21_eco_signoff.rst), in which
``make signoff`` at commit 56560f5 rebuilt the frozen layout of r18 from an
empty build folder, signed it off, took the ECO on it and signed the ECO
off at the scaled rules: ``SIGNOFF PASS evp`` (29 passed) and
``SIGNOFF PASS evp-eco`` (30 passed), and all 16 parts of ``make signoff``
passed. The frozen column is sign-off at the kit's rules, the ECO column
sign-off at the scaled rules. The development runs that led to the present
steps are recorded in runs/r19_eco.rst and runs/r20_eco_rounds.rst, and the
first ECO, on the frozen layout of r12, in the history of this file.

Steps 8 and 12 have since taken the sizing of long-net drivers. Run r22
(runs/r22_eco_margin.rst) took the present steps on the same frozen
database and was judged by sign-off's slack, electrical and clocks groups
alone, which passed. Step 11 has since moved late macro clock pins, after
the clock pin 1 of bank 4 came 0.210 ns after its registers in r24, over
the 2% of the project's clock report. Run r24b (runs/r24_release_1_1.rst)
took the present steps in ``make signoff``'s ECO half with the whole
sign-off, which passed. The figures of the three runs are compared below,
and the rest of this section is r21's.

===============================  ==============  ==============  ==============
Figure                           ECO r21         ECO r22         ECO r24b
===============================  ==============  ==============  ==============
Setup, func, ss_100C_1v60 (ns)   +0.269          +0.745          +0.733
Setup, shift, ss_100C_1v60 (ns)  +1.026          +1.013          +1.013
Hold, ff_n40C_1v95 (ns)          +0.112          +0.101          +0.101
Clock skew (ns)                  0.455           0.453           0.453
Cells added, removed, resized    518, 21, 158    496, 21, 154    492, 24, 155
Hold buffer share of cell area   0.59 %          0.55 %          0.55 %
Clock report at ss               pass            not run         pass
===============================  ==============  ==============  ==============

The cell counts of this table are those of the ECO's own report
(``reports/cells.rpt``), and the others are sign-off's.

The banned instances of the frozen layout are listed below by kind. None is
left after the ECO, in the netlist or in the DEF (``eco/check_banned.py``).

===================  ======  =====
Cell                 Frozen  ECO
===================  ======  =====
buf_16                    3      0
clkbuf_16                10      0
clkinv_16                32      0
inv_16                   41      0
clkdlybuf4s25_1           1      0
clkdlybuf4s25_2           5      0
clkdlybuf4s50_1          19      0
dlygate4sd1_1            12      0
dlygate4sd2_1             4      0
dlygate4sd3_1            23      0
dlymetal6s*, mux4_*       0      0
Total                   150      0
===================  ======  =====

The 57 banned clock cells became 32 pairs and 25 single cells before
routing; the rounds on the extracted route resized 66 cells in all and
cloned nine more, and two macro clock pins got a clock buffer. The cell
changes below are counted by sign-off's frozen check.

======================  ==========
Figure                  ECO
======================  ==========
Cells added             511
Cells removed           21
Cells resized           158
Cells moved             41
Nets rerouted           1,582
======================  ==========

The timing, clock and layout figures are compared below.

===============================  ==========  ==========
Figure                           Frozen      ECO
===============================  ==========  ==========
Setup, func, ss_100C_1v60 (ns)   +1.003      +0.269
Setup, func, tt_025C_1v80 (ns)   +3.048      +2.993
Setup, func, ff_n40C_1v95 (ns)   +3.484      +3.459
Setup, shift, ss_100C_1v60 (ns)  +1.206      +1.026
Hold, ff_n40C_1v95 (ns)          +0.114      +0.112
Hold, tt_025C_1v80 (ns)          +0.200      +0.196
Hold, ss_100C_1v60 (ns)          +0.376      +0.433
Hold, shift (ns)                 as func     as func
Clock latency at ss (ns)         3.223       3.359
Clock skew (ns)                  0.361       0.455
Port register skew (ns)          0.203       0.194
Clock slew (ps)                  97.7        100.9
Hold buffers                     270         611
Hold buffer share of cell area   0.27 %      0.59 %
Router violations                0           0
DRC with density, LVS            0, pass     0, pass
Power (mW)                       128.3       129.1
Static IR drop, worst rail       0.23 %      0.23 %
Current density, worst           65.7 %      66.0 %
===============================  ==========  ==========

The first incremental global route of the ECO ended with 13 gcell edges
over their adjusted capacity by 16 tracks, all with free tracks, the later
ones with at most one, and every detailed route with no violation. In the
project's clock report at ss_100C_1v60, read at the kit's RC and scaled
rules, the pixel registers lie 0.175 ns off the mean, the readout
registers 0.167 ns and the worst macro clock pin 0.143 ns off its
registers, all within the bound of 0.195 ns; typical and fast pass too.

4 Open Items
============

The setup slack at ss fell from +1.003 to +0.269 ns in r21. Part of it is
the new capacitance alone: the ECO's own timing report (``reports/``, its
own extraction, not sign-off's) gives core_clk +0.60 ns on the frozen
layout at the scaled rules and +0.13 ns after the ECO of r21. The rest was
the repair's weak buffers on the nets from the correction lanes to the
common-mode adder, which the sizing of steps 8 and 12 replaces. With it,
r22 gives +0.63 ns in the ECO's own report, where the worst path is the
frozen layout's own, and +0.745 ns at sign-off. The lane 6 net of r22's
worst path still runs through three buf_12 in series where the frozen
layout has one inv_16, since the sizing removes no buffer, and the present
steps have not been through the whole sign-off. The clock skew rose by
94 ps and the mean latency by 136 ps: the allowed cells are weaker than the
banned strength 16 ones, and the match holds each branch to the frozen
arrivals only within the limits of sizes and clones
(runs/r20_eco_rounds.rst). The clock and repair rounds stop after four
rounds each; in r21 the last round of each still changed one cell, which
the final extraction and sign-off then judged. The ECO's own extraction and
sign-off's differ net by net (up to 37% on single nets), and the 25% margin
of the repairs on the limits is set from that one comparison.
