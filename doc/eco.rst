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
       cell whose loads see the arrivals they had, or by two such cells that
       take half of the loads each
5      Step the strength 16 buffers and inverters of signal nets down to
       strength 12
6      Remove the delay cells of the hold repair, and turn the other delay
       cells (port buffers sized up by the frozen repair) into buffers of the
       same drive
7      Rebuild each mux4 from two mux2_1 and a mux2 of its own drive, after
       proving the cone equal over all 64 input values from the Liberty
       functions
8      Repair slew and load, setup at ss_100C_1v60 and hold at ff_n40C_1v95
       with a hold margin of 0.05 ns on top of the SDC's 0.05 ns uncertainty
9      Legalize with every unchanged cell locked, destroy the wires of every
       net whose pins changed or moved, close the incremental route, repair
       antennas on the global routes and route in detail
10     Extract the route, repair hold once more, and route the nets that
       this changed in the same way
11     Place fillers, add metal fill, connect supplies, and write the
       database, its DEF, the netlist and the reports
=====  ========================================================================

The clock cells are matched on the rising and the falling arrival at their
loads, because behind an inverter the falling edge carries the clock. A
single strength 8 inverter in place of clkinv_16 left its loads up to 0.06 ns
late, so the cell is cloned wherever no single allowed cell comes within
10 ps. The frozen tree of r12 holds no delay cell before a macro clock pin
and no mux4, so steps 3 and 7 found nothing there. ``make eco-mux4-test``,
which ``make eco-checks`` runs too, places two mux4 in memory on the frozen
database and passes only if the query finds both, both are rebuilt and the
proof fails for a cone with the selects exchanged.

3 Results
=========

The figures below come from the first ECO run, made on a copy of the
frozen layout of r12 with the kit files of ``make kit-update``. Both
columns were timed by ``signoff run signoff/evp_eco.toml --only timing``,
so the frozen layout is also read at the new capacitance. The ECO of the
closure layout that followed r12 is recorded in runs/r19_eco.rst.

The banned instances of the frozen layout are listed below by kind. None is
left after the ECO, in the netlist or in the DEF.

==================  ======  =====
Cell                Frozen  ECO
==================  ======  =====
buf_16                   6      0
clkbuf_16                4      0
clkinv_16               43      0
inv_16                  25      0
clkdlybuf4s25_1         24      0
clkdlybuf4s50_1         97      0
dlygate4sd1_1           30      0
dlygate4sd2_1           12      0
dlygate4sd3_1           12      0
mux4_*                   0      0
Total                  253      0
==================  ======  =====

The cell changes are counted by sign-off's frozen check. The 540 cells
added hold 38 clones in the clock trees, 15 antenna diodes and the new hold
buffers. The 62 cells removed are the delay cells of the hold repair. The
39 cells moved are resized cells that legalization moved.

======================  ==========
Figure                  ECO
======================  ==========
Cells added             540
Cells removed           62
Cells resized           206
Cells moved             39
Nets rerouted           1,546
======================  ==========

The timing, clock and layout figures are compared below.

===============================  ==========  ==========
Figure                           Frozen      ECO
===============================  ==========  ==========
Setup, func, ss_100C_1v60 (ns)   0.588       0.569
Setup, func, tt_025C_1v80 (ns)   3.042       2.963
Setup, func, ff_n40C_1v95 (ns)   3.455       3.463
Setup, shift, ss_100C_1v60 (ns)  0.831       0.836
Hold, func, ff_n40C_1v95 (ns)    0.108       0.074
Hold, func, tt_025C_1v80 (ns)    0.210       0.126
Hold, func, ss_100C_1v60 (ns)    0.426       0.303
Hold, shift (ns)                 as func     as func
Clock skew (ns)                  0.421       0.506
Port register skew (ns)          0.258       0.253
Clock slew at typical (ps)       113.5       113.5
Hold buffers                     443         841
Hold buffer share of cell area   0.49 %      0.79 %
Router violations                0           0
DRC and LVS (sign-off decks)     not run     pass
Power (mW)                       not run     128.6
Static IR drop                   not run     0.043 %
Filler cells                     309,607     309,759
Metal fill shapes                808,745     807,290
===============================  ==========  ==========

The incremental global route ended with 6 gcell edges over their adjusted
capacity, all with free tracks, and detailed routing with no violation.
In the project's clock report at ss_100C_1v60 the pixel registers lie
0.204 ns off the mean (0.206 ns frozen, against a bound of 0.195 ns), and
the readout registers 0.179 ns (0.047 ns frozen).

4 Open Items
============

The clock skew rose by 85 ps. The clones and swaps match each stage before
routing, and once routed single branches moved further than those matches
foretold: the leaves of the gated table clock ``_00777_`` arrive 0.26 ns
later than in the frozen layout, and some core_clk leaves 0.16 ns earlier,
against a mean shift of 0.06 ns. A trim round that resized the replaced cells
on the extracted route, so that each branch came back to its frozen arrival
less the mean move, took the skew to 0.494 ns but the port register skew
to 0.284 ns and the pixel registers to 0.234 ns off the mean, so it was
left out.

The project's clock report extracts with the platform's rules and RC, not
the kit's, so its figures for the ECO are at the old capacitance. Sign-off's
clock checks are at the new one.
