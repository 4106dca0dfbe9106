=============================
Aberaeron-EVP Event Processor
=============================

---------------
Late Kit Update
---------------

1 Update
========

The late kit update bans 21 cells of sky130_fd_sc_hd and raises the wire
capacitance per unit length by 10 % on met1 and met2 and by 6 % on met3, met4
and met5. Wire resistance is not changed. The frozen layout of evp takes the
update by an ECO, which reads the cell lists, the router's RC and the
extraction rules that ``eco/kit_update.py`` writes from the installed PDK and
platform. No file of the PDK is kept in the repository.

The compact derivative (specification section 13) is laid out under the
update from synthesis on. ``make LAYOUT=compact`` runs the same update into
``build/compact/kit``, leaves the banned patterns out of synthesis and of
every repair of the flow, estimates every stage with ``set_rc.tcl``, and
extracts with the scaled rules of each corner, as its sign-off
configuration does.

``make kit-update`` writes the files below to ``build/eco/kit`` (``KIT_OUT``).
They are written again when the script, the banned patterns, the project's
``DONT_USE`` or one of the PDK files changes.

=====================  ========================================================
File                   Contents
=====================  ========================================================
``dont_use.txt``       Every cell kept out of the ECO, one full name a line
``banned_cells.txt``   The banned cells alone
``set_rc.tcl``         Layer and wire RC of the router, capacitance scaled
``rcx_min.rules``      Extraction rules of the fast corner, scaled
``rcx_nom.rules``      Extraction rules of the typical corner, scaled
``rcx_max.rules``      Extraction rules of the slow corner, scaled
``kit_update.json``    Factors, row counts and the SHA-256 of every source file
=====================  ========================================================

The factors are given once, in ``LAYER_FACTORS`` of the script. A source file
that is missing, or a line of one that the script cannot parse, stops the
update with exit code 1 and leaves no new files.

2 Banned Cells
==============

The banned cells are given as globs in ``eco/banned_patterns.txt``, which
the check for banned instances reads as well. Each glob is matched against
the full cell names of the typical, slow and fast Liberty files
(``tt_025C_1v80``, ``ss_100C_1v60`` and ``ff_n40C_1v95``), and every match
is printed as ``banned NAME``. A glob that matches no cell is an error, so a
renamed cell cannot drop out of the list unseen.

The patterns match the cells below.

==================================  ===========================================
Pattern                             Cells
==================================  ===========================================
``sky130_fd_sc_hd__dlygate4sd*``    dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1
``sky130_fd_sc_hd__dlymetal6s*``    dlymetal6s2s_1, dlymetal6s4s_1,
                                    dlymetal6s6s_1
``sky130_fd_sc_hd__clkdlybuf4s*``   clkdlybuf4s15_1, clkdlybuf4s15_2,
                                    clkdlybuf4s18_1, clkdlybuf4s18_2,
                                    clkdlybuf4s25_1, clkdlybuf4s25_2,
                                    clkdlybuf4s50_1, clkdlybuf4s50_2
``sky130_fd_sc_hd__mux4_*``         mux4_1, mux4_2, mux4_4
``sky130_fd_sc_hd__buf_16``         buf_16
``sky130_fd_sc_hd__clkbuf_16``      clkbuf_16
``sky130_fd_sc_hd__inv_16``         inv_16
``sky130_fd_sc_hd__clkinv_16``      clkinv_16
==================================  ===========================================

``dont_use.txt`` holds 59 cells. They are the 36 names of the platform's
``DONT_USE_CELLS`` (``config.mk`` of sky130hd), the project's ``DONT_USE``,
which adds edfxtp_1 and edfxbp_1, and the 21 banned cells. The project's
patterns are matched like the banned ones and must match too.

3 Router RC
===========

``set_rc.tcl`` takes the place of the platform's ``setRC.tcl``. The
capacitance of each layer is multiplied by its factor, as the table below
gives. Resistance, the via resistances and the two ``set_wire_rc`` lines are
copied unchanged.

=======  ====================  ======  ====================
Layer    Kit (pF/um)           Factor  Updated (pF/um)
=======  ====================  ======  ====================
li1      1.499000E-04          1.00    1.499000E-04
met1     1.723750E-04          1.10    1.896125E-04
met2     1.362330E-04          1.10    1.498563E-04
met3     2.149620E-04          1.06    2.278597E-04
met4     1.481280E-04          1.06    1.570157E-04
met5     1.540870E-04          1.06    1.633322E-04
=======  ====================  ======  ====================

4 Extraction Rules
==================

4.1 Format
----------

Sign-off extracts with the PDK's OpenRCX rules
``rules.openrcx.sky130A.{min,nom,max}.calibre``, and the update writes a
scaled copy of each. The rules hold one section a metal, with RESOVER,
OVER, UNDER, DIAGUNDER and OVERUNDER tables of patterns. Every row of a
pattern table gives the spacing, the coupling capacitance to the neighbours
on the same layer (cc), the fringe capacitance to the layers below and above
(fr) and the resistance, all per unit length.

Note that the rules count li1 as a metal: Metal 1 is li1 and Metal 6 is
met5. The script numbers the metals by the routing layers of the technology
LEF and stops if the width of a table is not the LEF width of its layer.

4.2 Scaling
-----------

The cc and fr columns of every Metal N table are multiplied by the factor of
metal N. The spacing and resistance columns and the RESOVER tables are
copied unchanged, as are all lines outside the tables. Each corner has 1184
rows, of which 854 are scaled. A row that does not hold four numbers, or a
table whose row count differs from its header, is an error.

A table of Metal N describes a wire on metal N, and its values are that
wire's capacitance in the pattern. The capacitance of such a wire is
therefore scaled by metal N's factor, whatever layer it lies over, under or
beside. The update is stated as a rise of the capacitance per unit length of
a wire on each layer, and this rule gives every wire of a layer exactly that
rise in any surroundings, as the router's RC of section 3 does. A mean or
larger factor for a pair of layers would give a met1 wire under met3 a rise
of 8 or 10 % by its neighbours, which the update does not state and the
router's RC cannot follow. The capacitance between wires of two nets on
layers of different factors (met2 over met3, say) is then raised by 6 to
10 %, according to the wire from whose table it is extracted.

Note that the route check, the clock report and the stage reports of
``flow/`` extract with the platform's ``rcx_patterns.rules``, which the
update does not scale.

5 Test
======

5.1 Method
----------

``make kit-test`` runs ``eco/test_kit_rules.tcl`` in the place-and-route
tool at 4 threads on a routed database (``KIT_TEST_ODB``, by default the
final database of the build). It extracts the whole design at each corner,
once with the PDK's rules and once with the rules in ``KIT_TEST_RULES``
(by default ``KIT_OUT``), and compares the total capacitance of four nets in
the two SPEF files. The nets are chosen by their routed shapes among the
3000 longest nets, as listed below.

=============  ==================================================================
Label          Net
=============  ==================================================================
mixed          The longest net
met1_met2      The longest net with 90 % or more of its length on met1 and met2
met2           The longest net with 70 % or more of its length on met2
met4           The longest net with 60 % or more of its length on met4
=============  ==================================================================

The expected rise of a net weights the wire length on each layer by the
router's capacitance per unit length of that layer (the kit's column of
section 3) and by the layer's factor. The factors and capacitances are read
from ``kit_update.json`` in ``KIT_OUT``, never from the folder under test.
A net passes when its measured rise is within 1.5 points of the expected
one, and the test prints one PASS or FAIL line per corner and net and exits
non-zero on any failure. A missing rules file or database, a failed
extraction or a net without a total also fails.

The tolerance covers the difference between the router's capacitance per
layer and the extracted one, which depends on each wire's neighbours, and
the li1 and via pieces at the pins, which are not scaled. The SPEF totals
hold no pin capacitance. In the runs of 5.2 the rise was within 0.42 points
of the estimate, and 1.5 points is over three times that. It is also below
the 2.3 points by which rules with the metal numbering shifted by one layer
miss at the met2 net, which is why that net is part of the test.

5.2 Results
-----------

The results below were given by ``make kit-test KIT_TEST_ODB=DIR/evp.odb``,
with DIR the final folder (``build/evp/final``) of a copy of the frozen
routed build of r12. The nets were net5687 (mixed, 1796 um over met1 to met4), net3889
(met1_met2, 826 um, 92 % on met1), net593 (met2, 709 um, 71 % on met2) and
clknet_6_0_0_core_clk (met4, 981 um, 75 % on met4).

=======  ===========  =============  ==============  ========  ==========
Corner   Net          Kit (fF)       Updated (fF)    Rise (%)  Expected
=======  ===========  =============  ==============  ========  ==========
min      mixed        236.99         256.18          8.10      7.71
min      met1_met2    95.61          105.03          9.85      9.88
min      met2         80.67          87.92           8.99      8.62
min      met4         127.06         134.79          6.08      6.02
nom      mixed        265.08         286.63          8.13      7.71
nom      met1_met2    105.06         115.39          9.83      9.88
nom      met2         87.76          95.63           8.96      8.62
nom      met4         139.42         147.90          6.08      6.02
max      mixed        298.73         322.93          8.10      7.71
max      met1_met2    113.93         125.09          9.80      9.88
max      met2         96.91          105.55          8.92      8.62
max      met4         161.40         171.22          6.09      6.02
=======  ===========  =============  ==============  ========  ==========

Each extraction of the whole design (40,750 nets) took 3.5 to 4.8 s at 4
threads, and the whole test 23 to 28 s. In run r21 ``make signoff`` ran the
test on its own frozen layout (the layout of r18) with other nets (net4324,
net1207, net1454 and clknet_11_14__f_core_clk): all 12 lines passed, with
rises of 6.10 to 9.53 % against 6.01 to 9.57 % expected.

The test was seen to fail on the bad inputs below.

==========================  ==================================================
Rules under test            Result
==========================  ==================================================
Plain copies of the PDK's   12 FAIL lines, every rise 0.00 %
Shifted metal numbering     3 FAIL lines, met2 net at 6.27 to 6.29 % against
                            8.62 %
No rules files              3 FAIL lines, no rules file
==========================  ==================================================
