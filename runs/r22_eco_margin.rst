r22 Drive of long nets in the ECO
=================================

A development run of ``make eco ECO_BUILD=build/eco-r2 ECO_KIT=build/eco/kit``
with the changes to ``eco/eco.tcl`` and ``eco/eco_cells.tcl`` below, on the
frozen database and kit files of r21, which it read and left as they were.
It was judged by sign-off's timing groups alone::

    signoff run signoff/evp_eco.toml --only slack,electrical -D layout=build/eco-r2/final \
        -D kit=build/eco/kit -j 4 --out build/signoff_eco_r2
    signoff run signoff/evp_eco.toml --only clocks -D layout=build/eco-r2/final \
        -D kit=build/eco/kit -j 4 --out build/signoff_eco_r2_clocks

Both passed (slack 45 of 45 items, electrical 19 of 19, clocks 16 of 16).
The frozen layout and its sign-off (``build/signoff``) are those of r21,
and the released ECO of r21 stays in ``build/eco``.

1 Cause
-------

The worst setup path of the r21 ECO at ss_100C_1v60 runs from
``g_correct[7].u_correct.value[0]`` to ``u_common_mode.group_carry_q[8]``
at +0.269 ns. In the frozen layout ``rebuffer4395`` (inv_16) drives net4379
alone, 1,604 um of wire from lane 7 under table 3 to three loads in the
centre, and the path reaches ``remap14134/B2`` 1.835 ns after the clock
edge at its launching register. In the r21 ECO it got there 2.870 ns after
it, through a clkinv_8 and two load buffers (sign-off's ``setup.rpt``)::

     1  163.8098    0.2808    0.2637    5.1919 ^ rebuffer4395/Y (sky130_fd_sc_hd__clkinv_8)
     1   46.4961    0.3641    0.6005    5.7924 ^ load_slew18961/X (sky130_fd_sc_hd__buf_2)
     3  116.4431    0.5132    0.6648    6.4572 ^ load_slew18959/X (sky130_fd_sc_hd__buf_4)

The first steps of the ECO were run again in a scratch folder with the
masters of these cells printed after each step. Step 5 stepped the inv_16
down to inv_12, which broke the slew limit of the net at the new
capacitance. The repair of the limits before routing then cut the net with
load_slew18961 (buf_2), load_slew18959 and load_slew18960 (buf_4), and
resized ``rebuffer4395`` down to inv_6: it sizes its buffers, and the
driver in front of them, for the slew limit alone. The setup repair that
followed saw the path fail and stopped as soon as it met (r21's
``eco.log``)::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.266 |       -1.0 |      7 | u_common_mode.group_carry_q\[8\]$_DFF_P_/D
           1c |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.009 |        0.0 |      0 | u_common_mode.group_carry_q\[8\]$_DFF_P_/D

Its one move was inv_6 to clkinv_8. On the extracted route the ECO read
the path at +0.134 ns, so every later round reported ``No setup violations
found`` and kept the buffers as they were. None of the cells was
dont_touch, and the ECO's extraction was not the cause either: on the 43
endpoints under 1 ns at sign-off it read 0.13 ns less slack on average, and
at most 0.02 ns more. Seven more lane drivers of the same kind
(``rebuffer4335``, 4340, 4349, 4353, 4355, 4421 and 4425, all inv_16 in the
frozen layout) were left at inv_2 to inv_8 behind buf_2 and buf_4 load
buffers, and they carried the next worst paths of r21, from +0.33 to
+1.19 ns.

2 Fix
-----

After each repair of the limits, before the setup repair, every buffer and
inverter that the ECO added or resized, off the clock trees and the hold
repair, on a net whose pins span more than 150 um and whose paths keep less
than 1.0 ns, takes the allowed master of its function that brings the
latest arrival at its loads earliest. That arrival counts the load that the
cell's input puts on the net before it. Among the masters within 10 ps of
the best, the narrowest is kept, and a master is refused if it lowers the
setup slack of the other loads of the input net or takes the hold slack at
its own loads under the hold margin. The slack bound leaves out the port
buffers that were the frozen hold repair's delay cells. No setup margin was
added to the repairs, because after the sizing the ECO's own worst path was
the frozen layout's own (``g_bin[2].u_bin.compare_above[0]``, +0.632 ns
against +0.604 ns on the frozen database at the same rules), so a margin
would only have reached logic that the ECO does not own.

From the ECO's log::

    [INFO ECO-0943] rebuffer4395     sky130_fd_sc_hd__inv_6  -> sky130_fd_sc_hd__clkinv_8  loads at 5.375 -> 5.194 ns
    [INFO ECO-0943] load_slew18961   sky130_fd_sc_hd__buf_2  -> sky130_fd_sc_hd__buf_6     loads at 5.734 -> 5.632 ns
    [INFO ECO-0944] Sized 6 drivers of long nets for their loads.
    [INFO ECO-0937] Repair round 1 on the extracted route: 159 cells new or resized, 25 drivers sized for their nets, 276 nets changed.
    [INFO ECO-0937] Repair round 2 on the extracted route: 17 cells new or resized, 4 drivers sized for their nets, 35 nets changed.
    [INFO ECO-0937] Repair round 3 on the extracted route: 0 cells new or resized, 0 drivers sized for their nets, 0 nets changed.
    [INFO ECO-0935] Cells added 496, removed 21, resized 154; 578 hold buffers of 2426.1 um2.

The repair rounds now end in round 3 with nothing left to change (r21
stopped at four with two nets changed). In all, 31 cells were sized: 22
load buffers of the repair became buf_6, buf_8 or buf_12, and the nine lane
drivers became inv_12, clkinv_8 or clkinv_4. On the r21 worst path the two
load buffers now take 0.83 ns in place of 1.27 ns, and the path has
+0.836 ns.

3 Results
---------

The worst paths of each layout are compared below. The frozen column is
r21's sign-off at the kit's rules, which this run did not repeat, and the
ECO columns are sign-off at the scaled rules.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Frozen (r21)
     - ECO r21
     - ECO r22
   * - Setup, func, ss_100C_1v60 (ns)
     - +1.003, ``u_window.ev_energy[33]`` to ``g_bin[2].u_bin.compare_above[0]``
     - +0.269, ``g_correct[7].u_correct.value[0]`` to ``u_common_mode.group_carry_q[8]``
     - +0.745, ``g_correct[6].u_correct.value[2]`` to ``u_common_mode.group_sum_q[5]``
   * - Setup, shift, ss_100C_1v60 (ns)
     - +1.206, ``u_apb.req_addr[6]`` to ``u_regs.ack_rdata[12]``
     - +1.026, the same path
     - +1.013, ``u_apb.req_addr[6]`` to ``u_regs.ack_rdata[11]``
   * - Hold, ff_n40C_1v95, func and shift (ns)
     - +0.114, ``pix_data[96]`` to ``u_pixel_in.in_data[96]``
     - +0.112, ``u_window.line_data[7][98]`` to ``u_window.line_data[6][82]``
     - +0.101, ``pix_data[74]`` to ``u_pixel_in.in_data[74]``
   * - Setup, func, tt / ff (ns)
     - +3.048 / +3.484
     - +2.993 / +3.459
     - +2.995 / +3.458
   * - Setup of core_clk at ss, the ECO's own extraction (ns)
     - +0.60 at the scaled rules
     - +0.13
     - +0.63
   * - Worst slew at ss, limit 0.75 ns (ns)
     - 0.740, ``remap17911/A``
     - 0.575, ``hold19213/A``
     - 0.655, ``hold19053/A``
   * - Worst capacitance at ss, ``u_tables.g_table[1]`` ``dout0[18]``, limit 27.56 fF
     - 16.07 fF
     - 16.97 fF
     - 17.19 fF
   * - Clock latency, skew, port skew at ss (ns), clock slew (ps)
     - 3.223, 0.361, 0.203, 97.7
     - 3.359, 0.455, 0.194, 100.9
     - 3.355, 0.453, 0.190, 100.9
   * - Cells added, removed, resized (the ECO's ``cells.rpt``)
     - 
     - 518, 21, 158
     - 496, 21, 154
   * - Hold buffers, share of cell area (make hold-share)
     - 270, 0.27%
     - 611, 0.59%
     - 578, 0.55%
   * - Banned cells (eco/check_banned.py)
     - 150
     - 0
     - 0

The worst slew of each layout was read in a timing session of the layout
program on sign-off's parasitics at ss, with the SRAM views that hold the
macro pins to the SDC's limit, because sign-off's ``max_slew.rpt`` lists
only the macro pins that it holds to that limit. The first global route of
the ECO left 14 gcell edges over their adjusted capacity by 16 tracks, all
with free tracks, and every detailed route ended with no violation.

4 Open and unchecked
--------------------

Only the slack, electrical and clocks groups of sign-off were run on the
r22 ECO. The rest of sign-off (DRC, LVS, antennas, the frozen check, IR,
power, the record) and the parts of ``make eco-checks`` other than the
banned cells and the hold share (the mux4 test, the clock report, the scan
shift and the equivalence) were not run. The ports, pins and outline were
compared from the DEF files by a script of the run, not by sign-off: the
die area and all 273 pin entries match the frozen layout's.

The shift-mode worst, an APB path under a maximum delay that the sizing
did not touch, lost 13 ps, because the router took net8306 (driven by
``rebuffer8322``) 629.7 um long against 610.8 um in r21. Hold at
ff_n40C_1v95 fell from +0.112 to +0.101 ns on an input port path and is
met. The worst slew rose to 0.655 ns at ``hold19053/A``, within the
limit: the ECO resized ``rebuffer492`` from clkbuf_4 to buf_2, the hold
repair placed that hold buffer 330 um away from it, and the path keeps
3.9 ns, so the sizing leaves it.

The lane 6 net of the new worst path still runs through three buf_12 in
series (``load_slew19319``, ``load_slew19311``, ``load_slew19296``) behind
``rebuffer4340``, where the frozen layout has a single inv_16. The step
sizes the repair's buffers but removes none. Removing one would gain at
most about 0.1 ns before the frozen layout's own ``g_bin[2]`` path
(+0.84 ns at sign-off in r22) becomes the worst, and it was not tried.
