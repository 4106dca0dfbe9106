r23 Compact floorplan
=====================

The compact derivative (3,250 x 1,625 um die, specification section 13) was
laid out from synthesis with the kit update in force, by
``make LAYOUT=compact``. Each floorplan was judged at the trial global route
of ``make groute`` (ideal clocks, ss_100C_1v60) against r15, and the ones
that passed there at the global route after the tree. The runs are listed
below in order, with what each decided.

1 Floorplans
------------

r23a, the first floorplan of the plan, overflowed by 6,608 tracks, most of
it vertical on met2 at the foot of the centre gap (127% of what detailed
routing can fill at 1614, 621 um). A cut across the foot counted 724 nets,
about 400 of them from the register file at the APB pins to the bin edges
and thresholds in the centre::

    300 ('u_regs', '?_#_')
     99 ('u_regs', '?_#_ u_regs')
     66 ('g_bin[*]', '?_#_ g_bin[*]')

r23b took the centre gap down through bank row A as well, and global route
stopped (GRT-0116, 38,136 tracks): binning then spread to the foot of the
die and 1,949 nets had to cross row B's band. Not kept. r23c put the
register file into the centre region and halved the overflow (5,773),
which then lay in the logic band under table 1. r23d and r23e gave each
correction region its half of the table row beside its table (overflow
2,313), where the port 1 read data of the odd lane comes round the table.
That left the pixel input's position and format logic in the band, where
the frame counter missed setup (-0.280 ns). r23f put that logic in the
centre region too, with the sample registers at their pins: 755 tracks,
+0.586 ns.

Two further changes were tried and not kept: one site of cell padding
(r23g, 933 tracks) and the inner 200 um of the band under each middle table
for the centre region (r23i, 4,920 tracks, packed against table 2's port 1
edge).

2 Clock tree
------------

After the tree, r23f missed setup by 2.051 ns and hold by 2.073 ns. The
tree builder had put none of its 1,396 buffers inside the centre region,
whose 9,000 registers were then clocked from its edges (latency 3.6 to
7.6 ns at global route). The regions are freed ahead of the tree
(flow/free_regions.tcl), and r23h came to +0.918 ns and +0.149 ns after
the tree, with 2,032 tracks of overflow that detailed routing cleared.

r23h left six banned strength-16 cells in the final DEF. The stock timing
repair after placement reads no don't-use list, so the compact layout sets
it in that step's hook (flow/repair_setup.tcl). r23j then had none, but the
project's clock report failed at ss_100C_1v60 on the kit's scaled rules:

    FAIL: pixel registers lie 0.316 ns off the mean of core_clk (at most 0.195)
    FAIL: readout registers lie 0.271 ns off the mean of core_clk (at most 0.195)
    FAIL: g_bank\[3\].u_bank.u_sram.u_sram/clk1 lies +0.375 ns off its registers (at most 0.195)

Extracted, the centre's branches came about 0.3 ns after the left half,
which the placement and global-route estimates had balanced (correlation
0.37 between the two). r23k gave every clock net double spacing (skew
0.518 ns, overflow after the tree 996 tracks). r23l adds a hook after
detailed route (flow/clock_balance.tcl) that balances on the extracted
route. It buffered two branches of the left half (1,344 and 978 registers,
0.225 and 0.165 ns early), four early macro clock pins, and moved three
late ones to earlier tree nets nearby::

    [INFO FLW-0962] 1344 registers on clknet_3_0_0_core_clk early by 0.225 ns, clkbuf_4 for 0.232 ns
    [INFO FLW-0962] g_bank\[4\].u_bank.u_sram.u_sram/clk0 late by 0.212 ns against 44 registers, moved from port_clock18546 to clknet_leaf_100_core_clk for -0.193 ns
    [INFO FLW-0964] Extracted core_clk arrivals after the balance: mean 4.448 ns, 4.178 to 4.639 ns.

3 Figures
---------

The figures of r15 (the released outline) and of the compact layout are
listed below. The compact trial route is that of r23f, whose placement the
kept layout shares. The lane 0 and lane 7 paths are those from
``g_correct[0]`` and ``g_correct[7]`` into ``u_common_mode`` (DR-17), at
ss_100C_1v60 on the placement estimate and on the flow's extraction with
the kit's rcx_max rules.

==============================================  =================  =================
Figure                                          r15                r23l
==============================================  =================  =================
Overflow, trial global route                    62                 755
Wire, trial global route                        3.536 m            3.752 m
Setup slack, trial global route                 +0.799 ns          +0.586 ns
Overflow after the tree                         65                 996
Wire after the tree                             3.620 m            3.711 m
Setup, hold after the tree                      +0.758, +0.149 ns  +0.705, +0.150 ns
Router violations                               0                  0
Setup, hold routed (flow extraction)            +0.855, +0.118 ns  +0.779, +0.105 ns
Lane 0, lane 7 into common mode, placed                            +1.240, +1.264 ns
Lane 0, lane 7 into common mode, routed                            +1.012, +1.277 ns
Clock report at ss (worst offset)                                  0.190 ns (pass)
Utilization (floorplan check)                   57.1%              67.6%
Hold-buffer share                                                  1.03%
Banned cells, final DEF                                            0
==============================================  =================  =================

The congestion map of the global route after the tree is
``evp_compact_grt_congestion.png``, and the routed layout
``evp_compact_routed.png``. The remaining overflow lies in the centre
region near the top corner of bank column 1, where the window's sum stage
meets the lanes of the left half.

4 Not checked
-------------

Each floorplan rests on one placement draw. The centre region is filled to
51.6% of its area, 73.0% with the padding of global placement, above the
placement density of 0.60. The floorplan check reports that and fails
only a fill without padding above the density. The clock balance reads each
buffer's delay from placement estimates, and the pixel registers end
5 ps inside the bound of the clock report.
