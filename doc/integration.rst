=============================
Aberaeron-EVP Event Processor
=============================

-----------------
Integration Notes
-----------------

1 Block
=======

evp is a hard block of the readout chip, built on sky130A with the
sky130_fd_sc_hd cells and 12 SRAM macros (sky130_sram_macros). Its die is
3,536 x 1,768 um and its core lies 10 um inside each edge. Signals are routed
on met1 to met4, and the supply grid uses met4 and met5, with the met5
straps as the supply pins. The block has two asynchronous clocks, core_clk
(102.4 MHz) and pclk (25 MHz), and two modes, func for normal operation and
shift for scan. Ports and protocols are given in the interface description
(doc/interface.rst) and the design in the specification
(doc/specification.rst).

The frozen layout is that of run r18 (runs/r16_closure.rst). A late ECO
for the kit update follows it (doc/eco.rst), and a compact derivative on a
smaller die stands beside both (section 11), sold at 102.4 MHz and at
115.2 MHz. All three layouts were rebuilt from an empty build folder and
signed off by ``make signoff`` in run r27 (runs/r27_release_1_2.rst,
commit 4649491), the compact layout at both grades, and the ECO and the
compact layout at the scaled extraction rules. The chip integration team
receives the same set of views for each layout and grade. The figures of
this note come from r27 and from the views that it built; the frozen
figures equal those of r21, r24 and r26.

2 Views
=======

2.1 Contents
------------

``make views`` writes ten sets: those of the frozen and ECO layouts and of
both with the presetn fix (section 10), and one for each grade of the
compact layout (section 11), of the fixed compact die (section 12) and of
the low-power revision (section 13). ``make views-NAME`` writes one, into
``build/handoff/NAME``, for NAME frozen, eco, frozen_presetn, eco_presetn,
compact and fast (102.4 and 115.2 MHz), compact_fix, fast_fix, compact_lp
and fast_lp. Each set holds the files below, with a
``SHA256SUMS`` of them. None of them is committed.

==========================  ==================================================
File                        Content
==========================  ==================================================
``evp.gds``                 Layout of the final database, with the cells and
                            macros merged and the pin shapes on drawing (20)
                            as well as on pin (16)
``evp.lef``                 Abstract: signal pins with their antenna
                            figures, the met5 supply straps as pins, and an
                            obstruction over each layer that leaves the pins
                            open (section 3)
``evp.v``                   Flat netlist without supply connections, fill
                            and tap cells
``evp_func.sdc``            Constraints of func mode, written out resolved
``evp_shift.sdc``           Constraints of shift mode, written out resolved
``evp_CORNER.lib``          Timing model of func mode, one for each corner
``evp_CORNER.spef``         Extracted parasitics, one for each corner
==========================  ==================================================

The SDC files stand alone. They source nothing and hold every value as
sign-off resolved it on the layout, port delays included. The netlist, the
SPEF of a corner and the SDC of a mode together time the block flat at the
top.

2.2 Checks
----------

``tests/check_views.py`` runs at the end of each target and fails the
target on any mismatch or unreadable file. It holds the views of one set to
the port table of the interface description as listed below.

==========================  ==================================================
View                        Checked
==========================  ==================================================
LEF                         Every line read, a size under 0.5 MB, MACRO evp
                            of CLASS BLOCK at ORIGIN 0 0, a SIZE equal to the
                            die of the layout's DEF, each port present with
                            its direction and a shape, each pin on a signal
                            layer and on the edge that the interface gives
                            (core_clk at the centre of the top edge, within
                            1 um), vccd1 and vssd1 on met5 alone, every strap
                            reaching to within 10.5 um of the left and right
                            edges, and the obstructions as given below
Liberty                     Cell evp alone, its ports and directions, the
                            supply pins, the temperature and voltage of the
                            corner in its name, and an insertion delay of
                            each clock that grows from the fast to the slow
                            corner
Netlist, SPEF               Ports and directions
SDC                         Ports and directions (inputs from their driving
                            cells, outputs from their loads), the clock
                            periods of the mode, no source, variable or
                            helper command, and a reference pin on every
                            port delay
GDS                         A readable GDSII header
==========================  ==================================================

The obstructions are checked at sample points, which are a grid of
701 x 353 points over the die and lines of points 0.1 um apart at 0.25 um
and 1.0 um inside each edge. On each of met1 to met4, a point must lie in
an obstruction unless it is within 0.3 um of a pin shape on that layer, and
the centre of every pin must lie outside them. On met5, a point over the
extent of the straps must lie in an obstruction unless it is within 1.6 um
of a strap, and met5 must be open from each strap end to the die edge.

The check was seen to fail on doctored copies of the frozen abstract of
r21, each beside the other views of that set, with the messages below.

==================================  ==========================================
Input                               Failure reported
==================================  ==========================================
Obstruction of met3 removed         459621 of 459621 points on met3 are
                                    neither obstructed nor within 0.3 um of a
                                    met3 pin
PIN pix_data[5] removed             1 ports missing, such as ['pix_data[5]'],
                                    and 7 points on met2 open
Shape-traced abstract (17.0 MB)     17.03 MB, over the limit of 0.50 MB, and
                                    seven obstruction failures
A met1 box repeated 20,000 times    0.70 MB, over the limit of 0.50 MB
met2 closed over the pins           271 of the 271 pins on met2 lie under its
                                    obstruction
met2 open to 1.5 um at the bottom   35389 of 459621 points on met2 are neither
                                    obstructed nor within 0.3 um of a met2 pin
A POLYGON on met4                   line 4748: 'POLYGON' is not read, so the
                                    shape cannot be checked
No ``evp.lef``                      cannot read .../evp.lef: No such file or
                                    directory
A DEF with a 3,250 x 1,625 um die   SIZE 3536.0 BY 1768.0, the DEF's die is
                                    3250 x 1625 um
==================================  ==========================================

2.3 Frozen set
--------------

The frozen set is written from the layout of r18 in about 30 s on four
threads, most of it in the three extractions. Its files have the sizes
below.

==========================  ==========
File                        Size (MB)
==========================  ==========
``evp.gds``                 159.1
``evp.lef``                 0.16
``evp.v``                   5.7
``evp_func.sdc``            0.13
``evp_shift.sdc``           0.13
``evp_ss_100C_1v60.lib``    0.69
``evp_tt_025C_1v80.lib``    0.77
``evp_ff_n40C_1v95.lib``    0.77
``evp_ss_100C_1v60.spef``   66.2
``evp_tt_025C_1v80.spef``   63.8
``evp_ff_n40C_1v95.spef``   61.2
==========================  ==========

3 Outline and pins
==================

The outline and its layers are listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         3,536 x 1,768 um (6.252 mm2)
Core                        3,516 x 1,748 um, 10 um inside each edge
Signal layers               met1 to met4
Supply layers               met1 rails in the rows, met4 straps over the
                            cells, met4 rings round the macros, met5 straps
                            over the core
Macros                      4 table SRAMs (256 x 32), 8 bank SRAMs (512 x 32)
==========================  ==================================================

All 271 signal pins lie on met2, on the top and bottom edges only, as
listed below. Each pin shape is 0.14 um wide and 0.485 um deep (core_clk
0.49 um), and the pins of an edge stand at a pitch of at least 0.92 um.

==========  =====  =======  ===================  ===============================
Edge        Layer  Pins     x range (um)         Ports
==========  =====  =======  ===================  ===============================
Top         met2   116      508.00 to 2,999.36   core_clk (at x = 1,768.0),
                                                 pix_valid, pix_sof, pix_sor,
                                                 pix_data[111:0]
Bottom      met2   155      2.00 to 2,861.36     all other signal ports
Left        none
Right       none
==========  =====  =======  ===================  ===============================

The abstract obstructs each layer in a few boxes, as listed below for the
frozen set. The pins are cut out of their own layer only, each grown by the
spacing of that layer to wide metal, because the router takes an
obstruction as wide metal. With the minimum spacing of met2 (0.14 um)
alone, it found no access point to the pins.

==========  ==========  =============================  =======
Layer       Covered     Left open                      Boxes
==========  ==========  =============================  =======
li1, met1   die         nothing                        1 each
met2        die         each pin, grown by 0.28 um     276
met3, met4  die         nothing                        1 each
met5        core        each strap, grown by 1.6 um    129
Via layers  none
==========  ==========  =============================  =======

The layers below met5 are closed over the margin as well, because the wires
to the signal pins cross it, and some of them run on met3 along the edge
over other pins (paddr[11] runs on met3 0.34 um from the bottom edge past six
pins). A chip wire therefore reaches a signal pin on met2 from outside the
die edge. Wires of the block can stand 0.25 um beside a pin inside its
cut-out (a via of test_mode beside irq), so a chip wire must land on a pin
at the pin's own width. On met5 the margin is open, so that the chip grid
can meet the ends of the supply straps there. The abstract reads in about
10 ms, against 0.4 s for the 17 MB abstract that traced the block's shapes.

4 Supply
========

The block is fed over its met5 straps, which run across the full width of
the core as listed below.

==========  ======  ======  ===========  ===========================  ==========
Rail        Use     Straps  Width (um)   Centre y, lowest, highest    Pitch (um)
==========  ======  ======  ===========  ===========================  ==========
vccd1       power   64      3.2          38.08 and 1,751.68           27.2
vssd1       ground  64      3.2          24.48 and 1,738.08           27.2
==========  ======  ======  ===========  ===========================  ==========

Each strap runs from x = 10.12 um to x = 3,525.90 um, so its ends lie
10.12 um inside the left and right edges. The straps of the two rails
alternate, 13.6 um apart.

The block draws about 75 mA in each rail at 1.80 V (specification,
section 7). The chip grid must join every strap at both of its ends on
met5, since met5 is the top metal and no chip wire can cross the block
above it. The static drop analysis of sign-off feeds each rail at exactly
those points, 128 a rail, half a strap width inside each end
(``[power]`` of signoff/evp.toml and signoff/evp_eco.toml). With them the
drop of the frozen layout in r21 (as in r18) is 0.21% (3.75 mV) on vccd1
and 0.23% (4.16 mV) on vssd1, and that of the ECO 0.21% (3.77 mV) and
0.23% (4.18 mV), against a budget of 2% (36 mV) on each rail that covers
the block alone, so the drop of the chip grid up to the strap ends comes
on top.

5 Clocks
========

The clocks are listed below. Both are used on their rising edge and have no
common period.

==========  ===========  ==========  ===========  ===============================
Clock       Port, edge   func (ns)   shift (ns)   Sinks
==========  ===========  ==========  ===========  ===============================
core_clk    top, centre  9.765625    40           7,626 registers, 24 macro
                                                  clock pins
pclk        bottom       40          40           92 registers
==========  ===========  ==========  ===========  ===============================

The late insertion delay from each clock port to the registers is given
by the clock-tree paths of the timing models, listed below for both sets
at a sharp clock edge.

==============  ==============  ==============  ==============  ==============
Corner          core_clk,       core_clk,       pclk,           pclk,
                frozen (ns)     ECO (ns)        frozen (ns)     ECO (ns)
==============  ==============  ==============  ==============  ==============
ss_100C_1v60    3.175           3.461           0.529           0.545
tt_025C_1v80    1.734           1.871           0.298           0.302
ff_n40C_1v95    1.163           1.244           0.207           0.207
==============  ==============  ==============  ==============  ==============

Sign-off of r27 gave a core_clk latency of 3.223 ns and a skew of 0.361 ns
at ss_100C_1v60 for the frozen layout, and a skew of 0.453 ns for the
ECO. The chip clock tree must allow for these delays, because every port
budget of section 6 counts from the mean clock arrival at the block's
registers, not from the clock port, and the ECO moves the late insertion
delay of core_clk by 0.29 ns at ss.

6 Port budgets
==============

The external delays of the SDC are listed below. Each counts from a
register clock pin of the port's clock, near the mean arrival of that clock
(``-reference_pin`` in the SDC files), and the timer takes that pin's
latency at each corner. Each input is driven by a sky130_fd_sc_hd__buf_2 and
each output loaded with 15 fF. The specification derives the budgets in its
section 9.3.

========================================  ========  ============  ============
Ports                                     Clock     Max (ns)      Min (ns)
========================================  ========  ============  ============
pix_valid, pix_sof, pix_sor, pix_data     core_clk  3.9           0.0
ro_ready; ro_valid, ro_last, ro_data      core_clk  4.9           0.0
psel, penable, pwrite, paddr, pwdata;     pclk      20.0          0.0
prdata, pready, pslverr, irq
scan_in[14:0], scan_out[14:0]             core_clk  25% of the    0.0
                                                    period
scan_in[15], scan_out[15]                 pclk      25% of the    0.0
                                                    period
========================================  ========  ============  ============

The timing models of r27 gave the figures below at the port's clock pin,
with a sharp edge and the smallest load of their tables (14 fF), as
``make port-timing`` reads them (flow/port_timing.py). A negative setup
time means that the data may arrive after the clock edge at the port.

========================  ======  =================  =================  ======================
Ports                     Set     Setup, ss (ns)     Hold, ff (ns)      Clock to output (ns)
========================  ======  =================  =================  ======================
Pixel inputs              frozen  -1.982 to -0.905   0.640 to 0.972
                          ECO     -2.126 to -0.874   0.604 to 1.017
ro_ready                  frozen  -0.502             0.879
                          ECO     -0.570             0.893
APB inputs                frozen  0.561 to 4.137     -0.163 to -0.001
                          ECO     0.573 to 4.255     -0.172 to -0.006
ro_valid, ro_last,        frozen                                        1.399 (ff) to 4.371 (ss)
ro_data                   ECO                                           1.452 (ff) to 4.496 (ss)
APB outputs, irq          frozen                                        0.521 (ff) to 2.106 (ss)
                          ECO                                           0.529 (ff) to 2.158 (ss)
========================  ======  =================  =================  ======================

The models are written from the SDC without its driving cells, so the top's
own drivers and wires time the inputs.

7 Resets
========

The two resets are listed below. Each is asserted asynchronously and
released through a two-flop synchronizer of its domain.

==========  ==========  ======================  ===========================
Reset       Active      Released at             Minimum length
==========  ==========  ======================  ===========================
core_rst_n  low         second core_clk edge    8 pclk cycles (320 ns)
presetn     low         second pclk edge        8 pclk cycles (320 ns)
==========  ==========  ======================  ===========================

The minimum length holds for each reset alone and for both together. The
SDC bounds the path from each reset pin to its flops by one core_clk period
(9.766 ns) and sets no hold check on it. The timing models carry this bound
as a setup arc of each reset to its clock. The readout serializer must share core_rst_n, so
that a packet cut off by a core reset is discarded on both sides. The
outcomes of each reset at the ports are given in section 10 of the
interface description.

8 Scan
======

The block has full scan in 16 chains. Chains 0 to 14 hold core_clk flops
and chain 15 the pclk flops. The shift simulation of r21 passed all
16 chains, on the frozen and on the ECO netlist, with 7,718 flops in 1,026 shift cycles. The modes are set by two
static inputs as listed below.

==========  =======  =========  =============================================
Mode        scan_en  test_mode  Use
==========  =======  =========  =============================================
func        0        0          normal operation, both tied low on the chip
shift       1        1          scan shift at 40 ns on both clocks, with the
                                reset synchronizers bypassed
==========  =======  =========  =============================================

The tester budget is a quarter of the period of the chain's clock at
scan_in and at scan_out. The timing models hold func mode only, so scan_en
and test_mode have no arcs in them. Shift timing at chip level is taken from
``evp_shift.sdc`` with the netlist and a SPEF.

9 Corners and parasitics
========================

Each timing view is written in a session of its own, with that corner's
cell library alone, so that no view takes delays from another corner. The
corners and the extraction rules of each view are listed below.

==============  =======================  ======================================
Corner          Views                    Extraction rules
==============  =======================  ======================================
ss_100C_1v60    Liberty, SPEF            max RC
tt_025C_1v80    Liberty, SPEF, both SDC  nominal RC
ff_n40C_1v95    Liberty, SPEF            min RC
==============  =======================  ======================================

The frozen set takes the kit's rules.openrcx.sky130A.{max,nom,min}.calibre,
as sign-off does. The ECO set takes the scaled copies of the ECO,
``build/eco/kit/rcx_{max,nom,min}.rules``. The SDC files are resolved on the
typical wires only to choose their reference pins. Setup is signed off at
ss_100C_1v60 and hold at ff_n40C_1v95, with derates of 5% early and late on
cells and nets.

The SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C), and the
views read run-time copies of it (``build/evp/views/*.lib``) at every
corner. Every path through a macro, in the slow and the fast models too,
is therefore an estimate, and the SDC derates the macros by 10% early and
late. The ports are registered next to their pins (specification,
section 9.3), so the port arcs of the models do not pass through a macro.

The timing models do not carry the bounds of the clock crossings, which end
on inner pins, so they can be tighter than the block's own sign-off but not
looser.

10 ECO
======

The ECO brings the frozen layout to the kit update, which raises the wire
capacitance per unit length by 10% on met1 and met2 and by 6% on met3 to
met5 (doc/kit_update.rst). Its views are extracted with the ECO's scaled
copies of the kit's rules, and it is signed off by its own configuration,
signoff/evp_eco.toml, which adds a [frozen] table to the same limits. The
changes and figures of the ECO are listed below against those of the
frozen layout, from run r27 (equal to r24, r24b and r26).

==================================  ===================  =====================
Item                                Frozen               ECO
==================================  ===================  =====================
Banned instances                    150                  0
Cells added, removed, resized       none                 483, 24, 155
RC of the extraction rules          kit                  scaled
Setup slack, func, ss_100C_1v60     +1.003 ns            +0.733 ns
Hold slack, ff_n40C_1v95            +0.114 ns            +0.101 ns
core_clk insertion, ss (late)       3.175 ns             3.461 ns
Static IR drop, worst rail          0.23%                0.23%
Hold buffer share                   0.27%                0.55%
Sign-off                            SIGNOFF PASS         SIGNOFF PASS
==================================  ===================  =====================

The pins, the outline and the supply straps of the ECO set equal those of
the frozen set (the [frozen] check keeps ports, pins, pin order and
outline), and the check of section 2.2 holds both sets to the same
interface.

10.1 presetn fix
----------------

The presetn fix (specification, section 6.4) reaches the frozen die by an
ECO of both of its routed databases, which adds two ties, six flops, five
gates and a buffer in free sites and routes their nets around the held
wiring. The mended
layouts are signed off as evp_presetn (frozen layout) and evp_eco_presetn
(ECO layout), whose [frozen] tables keep every placed cell, the ports, the
pins, the pin order and the outline of the layout that each starts from.
Their view sets, ``build/handoff/frozen_presetn`` and
``build/handoff/eco_presetn``, take the place of the frozen and ECO sets at
the chip top. The ports, modes, constraints and port budgets are those of
sections 5 to 8.

11 Compact layout
=================

The compact derivative (specification sections 13 and 14) is the same
block on a 3,250 x 1,625 um die, laid out from synthesis with the late kit
update in force, closed with the flow timed at 115.2 MHz and extracted
with the kit's scaled rules at every corner. It is sold at two grades,
102.4 MHz and 115.2 MHz, signed off by signoff/evp_compact.toml and
signoff/evp_fast.toml on the same files. It has the ports, modes,
constraints and port budgets of sections 5 to 8, and each grade has its own
view set (``build/handoff/compact`` and ``build/handoff/fast``), checked by
the same rules. The two sets differ only in the core_clk period of their
SDC and Liberty files. The [frozen] table of both configurations holds the
ports and the pin order of each edge to those of the frozen layout. The
figures below come from run r27 (runs/r27_release_1_2.rst) and its views,
which signed the layout off at both grades. It replaces release 1.1's
compact layout, whose set stays rebuildable from commit c9c73ce.

The outline, pins and supply of the compact layout are listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         3,250 x 1,625 um (5.281 mm2)
Core                        3,230 x 1,605 um, 10 um inside each edge
Top pins                    116 on met2, x = 263.35 to 2,866.03 um, core_clk
                            at x = 1,624.95 um
Bottom pins                 155 on met2, x = 2.07 to 2,856.83 um
Pin order                   that of the frozen layout along each edge, at
                            positions scaled to the narrower die
met5 straps                 58 of vccd1 and 59 of vssd1, 3.2 um wide at a
                            pitch of 27.2 um, across the full core width
Static IR drop, worst rail  0.23% at 102.4 MHz, 0.25% at 115.2 MHz, fed at
                            both ends of every strap
LEF abstract                0.16 MB, obstructions as in section 3
==========================  ==================================================

The chip grid must join every met5 strap at both of its ends, as for the
frozen layout (section 4). The timing models of both grades give the same
figures below, read by ``make port-timing`` as in section 6, since a
model's setup, hold and clock-to-output arcs do not depend on the period.

========================  =================  =================  ======================
Ports                     Setup, ss (ns)     Hold, ff (ns)      Clock to output (ns)
========================  =================  =================  ======================
Pixel inputs              -2.847 to -1.685   0.999 to 1.263
ro_ready                  -1.380             1.109
APB inputs                0.292 to 4.740     -0.122 to 0.092
ro_valid, ro_last,                                              1.814 (ff) to 5.653 (ss)
ro_data
APB outputs, irq                                                0.564 (ff) to 2.347 (ss)
========================  =================  =================  ======================

The late insertion delay of core_clk is 4.248 ns at ss_100C_1v60, 2.244 ns
at tt_025C_1v80 and 1.489 ns at ff_n40C_1v95, and that of pclk 0.697,
0.384 and 0.261 ns, at both grades. Sign-off of r27 gave a core_clk skew of
0.422 ns and a port skew of 0.164 ns at ss_100C_1v60. At 115.2 MHz the
port budgets of section 6 keep their values in ns, so the block's share of
each core_clk port path is 1.085 ns shorter than at 102.4 MHz
(specification section 14.2).

12 Compact layout with the ABORT fix
====================================

From release 1.3 the compact die carries the ABORT fix (specification,
section 15) in its metal and via layers, on a base that holds a field of
spare cells. The fixed layout keeps the outline, pins, pin order, supply
straps and clock tree of release 1.2's compact layout (section 11), and the
[frozen] tables of signoff/evp_compact_fix.toml and signoff/evp_fast_fix.toml
hold it to them against the sown base. It is signed off at 102.4 MHz as
evp_compact_fix and at 115.2 MHz as evp_fast_fix, and its view sets are
``build/handoff/compact_fix`` and ``build/handoff/fast_fix`` (``make
views``), checked by the rules of section 2.2. The figures below come from
runs/r30_abort_fix.rst and the views of that build.

12.1 Spare field
----------------

The spare field stays on the base layers for later metal-only ECOs. It is
made of 100 groups of the sky130_fd_sc_hd cells listed below, 4,003.8 um2
in all (0.86% of the cell area).

==========  ================  =========  ============  =======  =====
Cell        Kind              Per group  In the field  Used     Free
==========  ================  =========  ============  =======  =====
nand2_1     nand2_0, nand2_1  2          200           0        200
nor2_1      nor2_0, nor2_1    2          200           0        200
and2_1      and2              1          100           8        92
inv_1       inv               1          100           0        100
mux2_1      mux2              1          100           0        100
conb_1      tie               1          100           100      0
==========  ================  =========  ============  =======  =====

Each spare cell is named spare_gNNN_<kind>, with NNN the number of its
group in three digits (spare_g017_and2, for example), and is marked
dont_touch in the database. The inputs of a group's gates are tied low by
the LO output of its conb_1 on the net spare_gNNN_lo, and their outputs are
open. Each conb_1 has a free site (a fill cell) on each side. A group holds
no flop, so the field adds no timing endpoint and no sink of the clock
tree. The tie nets run on met1 and met2 alone.

The groups are spread over the logic by cell count, with one at each
lane's compare_valid. Every unit has a group within 34 um of its nearest
cell, and within 75 um of its middle cell. The map of the field is
runs/evp_compact_spares.png, in which the groups that the fix uses are red.

A later metal-only ECO takes a spare gate by cutting its inputs from the
tie net and routing its inputs and output, as make fix does. The spares
lie on sites where each input pin kept a met1 track free of other wiring
when the field was sown, so that their pins can be reached without moving
other wires.

12.2 Layers and masks
---------------------

The layers that each stage changed against release 1.2's compact layout
are listed below. Those marked unchanged were held by the layers setting
of the frozen check of the stage's configuration.

==========================  ==========  =================  ===================
Layer                       GDS         Sowing             Fix
==========================  ==========  =================  ===================
Base layers (to poly)                   changed            unchanged
li1                         67/20       changed            changed
mcon                        67/44       changed            changed
met1                        68/20       changed            changed
via                         68/44       changed            changed
met2                        69/20       changed            changed
via2                        69/44       unchanged          unchanged
met3                        70/20       unchanged          unchanged
via3                        70/44       unchanged          unchanged
met4                        71/20       unchanged          unchanged
via4                        71/44       unchanged          unchanged
met5                        72/20       unchanged          unchanged
==========================  ==========  =================  ===================

Against the sown base, the fix needs new masks for li1, mcon, met1, via and
met2 only. Every other mask of the compact die of release 1.3 is drawn from
the sown base, and via2 to met5 are those of release 1.2's compact layout.
The fix took no fill away and added no antenna jumper.

12.3 Timing
-----------

The fix changes no clock net, and the views of both grades give the figures
of section 11 within 3 ps. The port timing read from the fixed layout's
models by ``make port-timing`` is listed below, equal at both grades.

========================  =================  =================  ======================
Ports                     Setup, ss (ns)     Hold, ff (ns)      Clock to output (ns)
========================  =================  =================  ======================
Pixel inputs              -2.847 to -1.684   0.997 to 1.262
ro_ready                  -1.378             1.108
APB inputs                0.294 to 4.740     -0.123 to 0.091
ro_valid, ro_last,                                              1.813 (ff) to 5.654 (ss)
ro_data
APB outputs, irq                                                0.564 (ff) to 2.346 (ss)
========================  =================  =================  ======================

The late insertion delay of core_clk is 4.247 ns at ss_100C_1v60, 2.242 ns
at tt_025C_1v80 and 1.486 ns at ff_n40C_1v95, and that of pclk 0.696,
0.383 and 0.260 ns, at both grades. The worst paths through the new gates
have +4.493 ns of setup slack at ss at 115.2 MHz and +0.291 ns of hold
slack at ff (runs/r30_abort_fix.rst, section 3).

13 Low-power revision
=====================

The low-power revision (specification, section 16) is a new base-layer
revision of the compact die and takes its place at both grades. Its abstract
has the outline, pin shapes, pin layers, edges and order of the fixed
compact die of section 12, which the [frozen] tables of
signoff/evp_compact_lp.toml and signoff/evp_fast_lp.toml hold it to, so a
chip top takes it as a drop-in. Only its views change. It is signed off at
102.4 MHz as evp_compact_lp and at 115.2 MHz as evp_fast_lp, and its view
sets are ``build/handoff/compact_lp`` and ``build/handoff/fast_lp``
(``make views``), checked by the rules of section 2.2. The figures below
come from runs/r40_presetn_clear.rst and the views of that build.

The function, ports, modes, constraints and port budgets are those of
sections 5 to 8. Every macro port's clock passes through a clock gate of its
own, which the block's own tree balances, and scan shift opens every gate,
so the chip sees no new clock, pin or test mode. The block draws about
73 mW at 102.4 MHz and 76 mW at 115.2 MHz on the workload, against 133 and
144 mW for the fixed compact die, and about twice that during an
acquisition, when the tables are read in every cycle (specification,
section 16.5). The supply grid is that of section 11, and the static IR
drop is 0.14% at most.

13.1 Timing
-----------

The port timing read from the revision's models by ``make port-timing`` is
listed below, equal at both grades.

========================  =================  =================  ======================
Ports                     Setup, ss (ns)     Hold, ff (ns)      Clock to output (ns)
========================  =================  =================  ======================
Pixel inputs              -2.658 to -1.630   0.921 to 1.211
ro_ready                  -0.745             0.987
APB inputs                0.362 to 4.514     -0.124 to 0.103
ro_valid, ro_last,                                              1.734 (ff) to 5.621 (ss)
ro_data
APB outputs, irq                                                0.679 (ff) to 2.734 (ss)
========================  =================  =================  ======================

The late insertion delay of core_clk is 4.216 ns at ss_100C_1v60, 2.228 ns
at tt_025C_1v80 and 1.456 ns at ff_n40C_1v95, and that of pclk 0.861,
0.469 and 0.316 ns, at both grades. The core_clk insertion delay is about
0.03 ns less than that of the fixed compact die (section 12.3) and 0.2 ns
more than that of the revision's previous layout, so a chip balanced
against earlier views must be balanced again against these.

13.2 Spare field
----------------

The revision has a spare field of the same make-up as that of section 12.1:
100 groups of 2 nand2_1, 2 nor2_1, and2_1, inv_1, mux2_1 and conb_1, named
spare_gNNN_<kind>, 800 cells and 4,003.8 um2 (0.86% of the cell area), with
a free site on each side of every conb_1 and the tie nets on met1 and met2.
It was sown by the stage of release 1.3 into the routed, filled layout, so
no spare was legalized around other cells. The seeded groups (one at each
lane's compare_valid, and one at each unit that no group reached within
80 um) count within the share of their tile, and the centre region holds 54
of the 100 groups for 53.9% of the logic cells. All of the field is free
for a later metal-only ECO, as section 12.1 describes.

14 Open items
=============

The following items stay open for the integration:

* SRAM timing is typical only at every corner (section 9).
* The timing models cover func mode only, and the netlist has no supply
  connections, so it does not serve LVS.
* The GDS is checked for its header only, and its pins are not compared
  with the other views.
* Access through the abstract has been tried with OpenROAD's router alone,
  on two pins (pclk and core_clk) in a test top, and not with the chip's
  own router.
* The ECO moves the core_clk insertion delay and the port timing of the
  models (sections 5 and 6): a chip that was balanced against the frozen
  views must be balanced again against the ECO views.
* The compact layout's hold slack at ff_n40C_1v95 is +0.078 ns inside the
  block, on a pixel input register. Its core_clk insertion delay (4.248 ns
  at ss) differs from that of release 1.1's compact layout (4.321 ns), so
  a chip balanced against the 1.1 views must be balanced again against
  those of release 1.2 (section 11). The fixed layout of release 1.3 has
  the same hold slack and insertion delay (section 12.3).
* Parts of release 1.0 (frozen die) keep the ABORT erratum E-1 of the
  interface description, section 12.
* The low-power revision's timing through its macro clock gates, and its
  power, rest on typical-only SRAM views like every other figure of the
  macros.
