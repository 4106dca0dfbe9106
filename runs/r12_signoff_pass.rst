r12 Whole sign-off of the fixed outline: SIGNOFF PASS
=====================================================

The layout of r11 (centre gap of 503.6 um, density 0.60, and2_0 padding and
the delay hook for early macro clock pins) was first judged by a whole
sign-off run at commit 7a96484. That run passed 28 checks and failed drc on
one marker::

    fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1112.43, 102.00) in evp

net13276 leaves a via under the din0[12] pin of bank 3 on met4 and loops
round the pin to its access point, so that its own wire and the pin enclose
a hole of 0.118 um2, a rule that the router does not check. The final stage
now fills that hole by a met4 patch on the net's wire (flow/eco_patches.txt,
flow/eco_patches.tcl). The same run's clock report put the pixel input
registers 0.206 ns off the core_clk mean at ss_100C_1v60, over the report's
own bound of 0.195 ns, while sign-off's port skew of those registers passed
at 0.256 ns against 0.5. That miss is listed in signoff/pending as
clock-port-pixel.

``make signoff SIGNOFF_ARGS=--record`` then rebuilt evp from an empty build
folder at commit f0240e7 and ran the whole sign-off and the project's own
checks, in 22 minutes::

    SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    XCHECK PASS
    floorplan check: PASS, 0 failed and 0 open items
    SCAN PASS: 16 chains, 7718 flops, 1026 cycles, 5979764 flop and 8714 scan_out compares
    EQUIV PASS (synth): build/evp/synth/evp.v
    EQUIV PASS (layout): build/netcheck/layout/evp.v
    route check func: pass
    route check shift: pass
    open: pixel registers lie 0.206 ns off the mean of core_clk (at most 0.195), listed as clock-port-pixel
    clock report slow: pass
    hold share: pass
    signoff: 9 passed, 0 failed

1 Figures
---------

The main figures of the run are listed below, from extracted parasitics
with 5% derates (10% on the macros, whose views are typical only, so every
path through a macro is an estimate).

=====================================  =================
Figure                                 Value
=====================================  =================
Setup slack, func, ss_100C_1v60        +0.670 ns
Setup slack, shift, ss_100C_1v60       +0.985 ns
Hold slack, ff_n40C_1v95, both modes   +0.101 ns
Clock skew, latency (core_clk, ss)     0.404 ns, 3.277 ns
Clock slew at registers (tt)           109 ps
Port skew (core_clk, ss)               0.256 ns
Router violations, DRC markers, LVS    0, 0, pass
Power (workload, tt)                   128.0 mW
Static IR drop                         0.043% (0.78 mV)
Utilization (sign-off, final)          57.4%
Placed cells (no taps or fill)         37,647
Wire                                   2.58 m, 315,119 vias
Lines and branches covered             99.7%, 99.2%
Mutants caught, all and control        93.3%, 100%
Hold-buffer share (make hold-share)    0.49%
Global route overflow after the tree   127 tracks on 117 gcell edges
=====================================  =================

The worst paths are these::

    setup/func/ss_100C_1v60   0.67048 ns, u_regs.cm_threshold[0]$_DFFE_PP1P_/Q to u_common_mode.group_sum_q[11]$_DFF_P_/D
    setup/shift/ss_100C_1v60  0.98506 ns, u_apb.req_addr[9]$_DFFE_PP_/Q to u_regs.ack_rdata[9]$_DFFE_PP_/D
    hold/func/ff_n40C_1v95    0.10079 ns, scan_in[7] to u_readout.ro_data[7]$_DFFE_PP_/SCD

The clock report of the slow corner gives the port groups below.

==========  =========  =====  ==========  ==========  =========
Group       Clock      Sinks  Mean (ns)   Skew (ns)   Off mean
==========  =========  =====  ==========  ==========  =========
All         core_clk   7,626  3.063       0.319       0.206
Pixel       core_clk   115    2.952       0.284       0.206
Readout     core_clk   38     3.090       0.053       0.047
APB         pclk       82     0.622       0.006       0.003
==========  =========  =====  ==========  ==========  =========

2 Not checked
-------------

The patch list names a net of this layout. A change upstream of the final
stage makes the stage stop on a stale line, and the list must then be
drawn again from that layout's sign-off run. The DRC deck left metal
density out ("density was not checked"). The IR drop feeds each rail over
all its met5 pin shapes as ideal supplies, since no bump map is known.
The pixel registers' offset from the core_clk mean was not mended. Global
route still ends 127 tracks over the adjusted capacity, with no edge short
of real tracks.
