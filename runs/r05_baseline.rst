r05 Full-size baseline through global route
===========================================

This run took the full RTL of evp (8 lanes, 12 macros) from a clean build
folder through synthesis, floorplan, placement with scan, global route, the
early sign-off and the floorplan check, with the settings of r01 to r04. It
is the reference for the clock tree and routing steps that follow.

1 Commands
----------

Each target below was run in this order on a clean ``build/evp``, with 8
threads in every tool.

==========================  =========  ======
Command                     Wall (s)   Result
==========================  =========  ======
``make synth``              4.7        pass
``make synth-units``        6.9        pass
``make floorplan``          4.4        pass
``make place``              19.6       pass
``make groute``             6.9        pass
``make early``              83.0       pass (partial, 5 of 5 checks)
``make check-floorplan``    1.8        fail (utilization)
``make pictures``           3.3        pass
``make ci-flow``, again     78.7       fail (utilization); no stage reran
==========================  =========  ======

2 Size
------

Synthesis gave 27,465 cells with 7,702 registers, far below the plan's
85,000 cells. The count by module comes from the same synthesis with every
module kept (``make synth-units``, 28,487 cells), and is listed below against
the plan's first estimates.

==================  ======  =====  ========
Module              Cells   Flops  Planned
==================  ======  =====  ========
evp_window          7,776   2,281  23,000
evp_correct (x8)    7,460   1,144  18,000
evp_common_mode     4,170   1,537  7,000
evp_bin (x8)        2,396   232    4,000
evp_regs, evp_apb   2,545   471    3,000
evp_bank (x8)       1,345   552    5,000
evp_readout         1,140   318    2,000
evp_tables          1,066   871    1,500
evp_pixel_in        458     266    1,500
evp_control         80      16     1,000
==================  ======  =====  ========

The placed design holds 36,544 cells (7,702 scan flops, 22 clock gates and
3,881 buffers), 48,606 tap cells and the 12 macros. It fills 50.6% of the
core, against the 58% that the outline was sized for, so the floorplan check
fails on utilization. The outline formula of the specification would give a
3,514 x 1,757 um die at this size, whose core is 123 um lower than the bands
of the floorplan need, so the logic band would have to shrink from 348 um to
about 225 um. The outline is left at 3,760 x 1,880 um until the RTL is frozen.

3 Timing
--------

Timing is functional mode at ss_100C_1v60 with ideal clocks, 5% derates
(10% on the macros), 0.3 ns setup and 0.05 ns hold uncertainty. The table
below gives the figures of each stage.

==============  ==============  ========  ==================
Stage           Setup WNS (ns)  TNS (ns)  Hold WNS (ns)
==============  ==============  ========  ==================
Placement       +1.352          0.000     +0.294
Global route    +0.640          0.000     +0.289
==============  ==============  ========  ==================

Two further timings of the placed database were made by hand with the same
parasitics. Shift mode at ss_100C_1v60 gave +1.560 ns of setup and
+0.294 ns of hold, and functional mode at ff_n40C_1v95 gave +0.051 ns of
hold, both with ideal clocks.

The worst path at global route runs through the compare chain of the
window stage::

    Startpoint: u_window.line_data[5][17]$_DFF_P_
    Endpoint: u_window.peak_s1[1]$_DFF_P_
                8.520   data arrival time
                9.160   data required time

The worst slack of each unit at global route is listed below.

=======================  ============  =========================================
Unit                     Slack (ns)    Worst endpoint
=======================  ============  =========================================
u_window                 +0.640        u_window.peak_s1[1]
u_regs                   +1.030        u_regs.ack_rdata[9]
g_bin[*].u_bin           +1.120        g_bin[3].u_bin.compare_above[4]
u_common_mode            +1.190        u_common_mode.group_sum_q[8]
g_correct[*].u_correct   +1.290        g_correct[4].u_correct.difference_q[14]
u_pixel_in               +1.390        u_pixel_in.frame_count[15]
u_readout                +1.700        u_readout.fifo_data[0][8]
g_bank[*].u_bank         +1.790        g_bank[2].u_bank.rd_data[27]
u_tables                 +1.910        u_tables.g_table[1].word0_q[28]
u_apb (pclk)             +14.760       u_apb.prdata[6]
=======================  ============  =========================================

4 Floorplan and scan
--------------------

The floorplan check passed every item but utilization: outline and margin,
macro rows and orientations, halos free of rows, 60 um between macros, top
edges 0.8 um above the 6.9 um grid, pin edges with core_clk at the centre of
the top edge, supply layers, and 16 chains (15 of 507 or 508 core_clk flops
and one of 92 pclk flops) that mix no clocks and end on no synchronizer
stage. scan_en reaches all 7,724 SCE pins through 25 levels of buffers with
at most 24 pins a net. The longest read data pin to load distance is
71.8 um.

The trial global route overflowed by 152 tracks on 142 gcell edges, 0.006%
of the edges, and no edge was short of tracks. The congestion report is
below, and the overflow lies in the logic band beside table 1 and at the
mouth of the gap between banks 2 and 4 (build/evp/pictures/evp_congestion.png).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            654048        101421           15.51%             2 /  0 / 60
    met2            654045        121765           18.62%             0 /  3 / 51
    met3            611637        116503           19.05%             1 /  0 / 33
    met4            569726         45440            7.98%             0 /  1 /  8
    Total          2489456        385129           15.47%             3 /  4 / 152

5 Not checked
-------------

No clock tree, detailed route, extraction or hold at the fast corner was
run, so the figures above rest on ideal clocks and placement or global route
wires, and on the macros' typical view alone. The crossing, equivalence and
electrical checks of sign-off need the routed database and were not run.
The floorplan check was seen to fail on a copy of the placed DEF under
``build/evp/scratch`` with pix_valid moved to the bottom edge and bank 3
moved 100 um to the right (five failed items).
