r15 Correction lanes held under their tables
============================================

The layout of r12 left the correction lanes to the placer, which put them
by the centre gap and in the top channel, away from their tables (lane 0 at
x 2,020 um, under table 2, while table 0 spans x 172 to 651 um). The read
data of each table (64 bits) and the raw pixels then crossed the logic band
to reach them. This run holds lanes 2j and 2j + 1 under table j by placement
regions and is judged at global route against r12, before and after the
tree, with the same seed and settings otherwise.

1 Regions
---------

flow/regions.tcl runs before the first global placement
(PRE_GLOBAL_PLACE_SKIP_IO_TCL in flow/place.mk), so that the pins and the
scan chains follow the lanes. It finds the tables and banks by query and
makes one inclusive region a table, as wide as the table, over the logic
band between the table and the bank below it. The group of a region holds
the registers and clock gates of its two lanes, which keep their names after
flat synthesis, and every gate whose loads all end in one of those lanes,
about 1,920 cells and 21,900 um2 a table.

The first try (r15a) ran each region from the bank's halo to 24 um under the
table. The placer keeps other cells out of a region of this type too, so
the read capture of port 1 of the row B banks, with its repair buffers, was
pushed down into channel C1, and 105 read data pins ended over 100 um from
their loads. After the tree the repair chained buffers on those nets, and
setup failed by 1.017 ns, worst from dout1 of bank 2 to its rd_data[20]
register::

    FAIL: 105 read data pins lie over 100.0 um from their loads, such as ['g_bank[0].u_bank.u_sram.u_sram/dout1[4]', ...]
    floorplan check: FAIL, 1 failed and 0 open items

The kept regions leave a strip of 24 um inside the halo at both edges of the
band, under the table and over the bank (specification section 8.3). The
floorplan check now checks the regions, their strips and that every named
lane cell stands in the region of its table and in its group.

2 Figures
---------

The figures of the three layouts are listed below. Global route is the
trial route of ``make groute`` on the repaired placement, with ideal clocks
at ss_100C_1v60. After the tree is the global route stage of
``make route-global`` with propagated clocks, hold at ff_n40C_1v95, and
the overflow of its first route.

======================================  =================  =================  =================
Figure                                  r12                r15a               r15
======================================  =================  =================  =================
Overflow, global route (tracks, edges)  159, 148           96, 83             62, 61
Wire, global route                      3.315 m            3.614 m            3.536 m
Setup slack, TNS, global route          +0.793, 0 ns       +0.644, 0 ns       +0.799, 0 ns
Hold slack, global route                +0.285 ns          +0.259 ns          +0.363 ns
Overflow after the tree                 127, 117           114, 101           65, 64
Wire after the tree                     3.408 m            3.709 m            3.620 m
Setup slack, TNS after the tree         +0.704, 0 ns       -1.017, -11.2 ns   +0.758, 0 ns
Hold slack after the tree               +0.142 ns          +0.115 ns          +0.149 ns
Components of the placed DEF            74,249             75,046             74,687
Longest read data reach                 73.8 um            216.0 um           67.4 um
Floorplan check                         PASS               FAIL               PASS
======================================  =================  =================  =================

r12 passed the check of its own commit, which had no rules for regions.
The overflow is halved at both stages and slack holds, for 6.7% more wire
at global route and 6.2% after the tree, so the regions are kept. The
tightest area of both lies in the centre gap near channel C1, and most of
the overflow that is left is vertical, on met2. The router's lines are in
tools/logs/r15_correction_fence.txt. The check of r15 gives::

    floorplan check: PASS, 0 failed and 0 open items
    regions: 4 under the tables, 1163 named lane cells in 8 lanes

3 Not checked
-------------

Each layout rests on one placement draw, and r15 was not signed off.
Detailed routing of r15 ends with no violations, 2.762 m of wire (r12:
2.583 m) and +0.855 ns of setup and +0.118 ns of hold at the route stage.
The run was made before the minimum hole rule of commit 688b0c5, while
the final stage still added a metal patch to net13276 of r12, so it stopped
there::

    [ERROR FLW-0961] Patch of net13276 on met4: no such routed net or layer.

The closure run that follows has neither the patch stage nor its list. The extra
wire was not traced route by route. By the half-perimeter of the placed nets
that name their unit, most of it lies in the nets of the bank update logic
(+46 mm) and within the lanes (+19 mm), against 25 mm less in the window.
Binning still stands in the centre gap, not in the port 0 gaps. Power was
not estimated.
