r10 Fixed outline, first layout and whole sign-off run
======================================================

The outline fixed at RTL freeze (3,536 x 1,768 um die, specification section
8.1) was laid out with the flow of r09, with the table row 112 um lower and
the bank columns at a pitch of 896.3 um. ``make signoff SIGNOFF_ARGS=--record``
rebuilt evp from an empty build folder at commit f5226dc and ran the whole
sign-off, both modes at every corner, and the project's own checks. It took
21 minutes, of which the flow to GDS took about four.

1 Verdict
---------

The sign-off run ended ``SIGNOFF FAIL`` with 28 checks passed and one
failed, and every own check of ``make signoff`` passed::

    FAIL  drc          3 of 4 items passed, 1130 s
            fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
                 at (554.68, 1119.02) in evp, (272.24, 1119.15) in evp, (1645.34, 1402.03) in evp
    SIGNOFF FAIL evp (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

    XCHECK PASS
    floorplan check: PASS, 0 failed and 0 open items
    SCAN PASS: 16 chains, 7718 flops, 1028 cycles, 5995198 flop and 8746 scan_out compares
    EQUIV PASS (synth): build/evp/synth/evp.v
    EQUIV PASS (layout): build/netcheck/layout/evp.v

Each marker lies on the edge between an and2_0 and its right-hand
neighbour (o21ai_0, clkbuf_1 and buf_1), all three in S orientation. The
npc shapes of the kit's cells were combined for every pair of masters of
the layout that can abut in a row, and each pair whose npc spacing falls
under 0.27 um holds either a conb_1 or an and2_0. The padding of one site
that the flow already gave conb_1 was therefore given to and2_0 as well
(flow/tie_padding.tcl), in r11.

2 Figures
---------

The main figures of the run are listed below, from extracted parasitics
with 5% derates (10% on the macros, whose views are typical only, so every
path through a macro is an estimate).

=====================================  =================
Figure                                 Value
=====================================  =================
Setup slack, func, ss_100C_1v60        +1.058 ns
Setup slack, shift, ss_100C_1v60       +1.058 ns
Hold slack, ff_n40C_1v95, both modes   +0.118 ns
Clock skew, latency (core_clk, ss)     0.365 ns, 3.626 ns
Clock slew at registers (tt)           105 ps
Port skew (core_clk, ss)               0.203 ns
Router violations, DRC markers, LVS    0, 3 (npc.2), pass
Power (workload, tt)                   130.5 mW
Static IR drop                         0.043% (0.78 mV)
Utilization                            57.7%
Placed cells (no taps or fill)         40,569
Lines and branches covered             99.7%, 99.2%
Mutants caught, all and control        93.3%, 100%
Hold-buffer share (make hold-share)    0.42%
=====================================  =================

The worst setup path at ss_100C_1v60 now runs from the APB request address
to the acknowledge read data of the register file::

    setup/func/ss_100C_1v60  1.0575 ns, u_apb.req_addr[4]$_DFFE_PP_/Q to u_regs.ack_rdata[7]$_DFFE_PP_/D
    hold/func/ff_n40C_1v95   0.11799 ns, g_bank[5].u_bank.rd_data[25]$_DFF_P_/Q to g_bank[5].u_bank.rd_data[23]$_DFF_P_/SCD

3 Layout
--------

Global route after the tree ended with 1,522 tracks on 1,452 gcell edges
over the adjusted capacity (flow/route_layers.tcl), and with no edge short
of its real tracks. The overflow is horizontal (met1 811, met3 523) and
lies across the logic band at x 1,400 to 1,650 um and 900 to 1,100 um, where
the band, now 237 um high, carries the lane buses between the corrections
under the tables and the common mode and window at its centre. Detailed
routing was started with it and ended with no marker after its passes. The
route check (``make route-check``) passed in both modes with +1.061 ns of
setup and +0.137 ns of hold from the flow's own extraction.

4 Not checked
-------------

Metal density was not checked by the DRC deck ("density was not checked").
The IR drop feeds each rail over all its met5 pin shapes as ideal
supplies. The record check compared nothing, because this run wrote
runs/signoff.csv.
