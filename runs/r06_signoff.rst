r06 First whole sign-off run of evp
===================================

The routed layout of the first full pass (clock tree, detailed route,
antenna repair, fill and GDS on the first outline of 3,760 x 1,880 um) was
copied to a folder of its own and judged by the whole sign-off run, both
modes at every corner::

    signoff run signoff/evp.toml -D layout=build/snap1 -D synth=build/snap1/synth.v \
        --out build/signoff_full -j 8 --record

It took 21 minutes. The RTL and the testbench were those of commit ad97317
with the extreme-value cases added later to ``tests/cases``.

1 Verdict
---------

The run ended ``SIGNOFF FAIL`` with 27 checks passed and two failed. The
lines of the report that failed are these::

    FAIL  structure    5 of 6 items passed, 19 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
    FAIL  rtl          5 of 6 items passed, 521 s
            fail registers: 464 of 7640 registers' next states differ from the RTL: u_common_mode.group_carry_q[10], ...
            note: 45 registers of the RTL have no partner: u_window.meta_row_good[4], u_window.meta_tag[3], ...
            note: 45 registers of the final netlist have no partner: u_common_mode.row_good_line[10], ...

The unread address bits are the byte offset, which the interface
description ignores, so they are listed under ``[[allow]]`` with that
reason. The registers that the rtl check could not pair lie in the window
and common-mode units only. Synthesis exchanges equal carry-save operand
registers there and joins the window's metadata delay line with the one of
common mode, and each unpaired register makes its fan-out differ too. The
equivalence check of the layout netlist (``make equiv``) proves the
netlist equal to the RTL, so the two units are listed under ``[[retimed]]``
and rest on the random runs of the rtl check.

2 Figures
---------

The main figures of the run are listed below. Timing is from extracted
parasitics with 5% derates (10% on the macros, whose views are typical
only, so every path through a macro is an estimate).

=====================================  =================
Figure                                 Value
=====================================  =================
Setup slack, func, ss_100C_1v60        +1.353 ns
Setup slack, shift, ss_100C_1v60       +1.506 ns
Hold slack, ff_n40C_1v95               +0.057 ns
Clock skew, latency (core_clk, ss)     0.403 ns, 3.683 ns
Clock slew at registers (tt)           108 ps
Port skew                              0.233 ns
Router violations, DRC, LVS            0, 0, pass
Power (workload, tt)                   131.2 mW
Static IR drop                         0.043% (0.78 mV)
Utilization                            51.3%
Placed cells (no taps or fill)         39,882
Synthesized cells                      27,489
Lines and branches covered             99.5%, 98.8%
Mutants caught, all and control        90%, 90%
bench_pixels_per_cycle                 8
=====================================  =================

3 Unchecked and estimated
-------------------------

The IR drop is fed over all 68 met5 pin shapes of each rail, with ideal
supplies, so it shows little of the real drop. The chip's bump or pad
positions are not known to the block, and no ``power.sources`` is set.
Power and drop of the SRAMs are only what their Liberty and the
specification's macro powers give. Density rules were not checked. The
hold-buffer share and the clock measures of the project's own scripts are
recorded in the run of the layout flow.
