r32 Macro power of release 1.3 and the reason to gate the port clocks
=====================================================================

The fixed compact layout of release 1.3 draws 132.6 mW at 102.4 MHz and
143.5 mW at 115.2 MHz on sign-off's workload at tt_025C_1v80, and the 12
memory macros take 93.2 and 100.8 mW of it. This record splits that power by
group, reads the select duty of every macro port from the same workload, and
gives the reason for the RTL change of the low-power revision after the
freeze, which gates each macro port clock by its select. The figures come
from the sign-off runs of r31 (runs/r31_release_1_3.rst), the release 1.3
build of commit e821fbf on a clean clone, folders
``build/signoff_compact_fix`` and ``build/signoff_fast_fix``. Nothing was
run again. The tables were made with::

    python3 flow/power_groups.py build/signoff_compact_fix
    python3 flow/power_groups.py build/signoff_fast_fix
    python3 flow/power_groups.py --labels "102.4 MHz" "115.2 MHz" \
        build/signoff_compact_fix build/signoff_fast_fix

and each ended in ``power groups: PASS``.

1 Cause
-------

The kit's Liberty models of both macros charge a fixed energy on each
rising and each falling edge of clk0 and of clk1, and the energy is the same
whether the port is selected or not. Pin clk0 of
sky130_sram_2kbyte_1rw1r_32x512_8 (TT_1p8V_25C, energies in pJ) reads, in
sign-off's copy ``power/macro0.lib``::

    internal_power(){
        when : "!csb0 & !web0";
        rise_power(scalar){
            values("1.380840e+01");
    ...
    internal_power(){
        when : "csb0 & !web0";
        rise_power(scalar){
            values("1.380840e+01");

and clk1 gives the same 13.8084 pJ under ``!csb1`` and ``csb1``. The 1 kbyte
table macro charges 9.5895 pJ in every state. With four edges in each cycle
of core_clk, a bank macro takes 5.656 mW at 102.4 MHz and a table macro
3.928 mW, and these are exactly the internal powers of all eight banks and
all four tables in ``power/instances.tsv``, although their selects differ.
Every macro clock pin toggles on every cycle in the workload, as both
ports are on the free-running core_clk tree.

2 Sign-off power report
-----------------------

The power check of both runs passed. The compact run's log reads::

    PASS  power        4 of 4 items passed, 498 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

and two items of the check in its ``report.json`` read::

    annotated   100 % (at least 95), of 147915 pins
    total       132.6 mW on the run test=workload, mode func, corner tt_025C_1v80

The total of the fast run is ``143.5 mW on the run test=workload
+period_ns=8.680556``. The workload runs 44,469 cycles of core_clk at
102.4 MHz and 48,270 at 115.2 MHz, where pclk stays at 40 ns.

3 Power by group
----------------

The groups follow sign-off's own classes in ``power/clocks.log``. An
instance with a clock on an output belongs to the clock tree (buffers,
inverters and the 22 clock gates), a register is a flop, and the macros are
split by master. The macro powers of the limits (3 mW for each bank and
2 mW for each table) are added to their groups. Each group equals its
sign-off figure within 0.01 mW, which the script checks. The power by group
at both grades is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 28 16 16

   * - Group
     - Instances
     - Sign-off figure
     - 102.4 MHz (mW)
     - 115.2 MHz (mW)
   * - Bank macros (24 mW added)
     - 8
     - macro_power_mw
     - 69.396
     - 75.058
   * - Table macros (8 mW added)
     - 4
     - macro_power_mw
     - 23.787
     - 25.754
   * - Flops
     - 7,718
     - sequential_power_mw
     - 17.873
     - 19.332
   * - Clock tree
     - 1,122
     - clock_power_mw
     - 16.500
     - 18.176
   * - Other logic
     - 248,709
     - combinational_power_mw
     - 4.996
     - 5.229
   * - Total
     - 257,561
     - power_mw
     - 132.553
     - 143.549

The macros are 70% of the total at both grades. Of their 93.2 mW at
102.4 MHz, 61.2 mW is Liberty power and 32.0 mW the added macro powers.

4 Select duty
-------------

A port is selected in a cycle when its csb is low. The duty is read from
the workload activity that sign-off annotated (``activity/activity.tcl``,
the fraction of time that each pin is high and its toggle rate). The
workload runs without cell delays, so a select changes only at a clock
edge and its time low counts whole cycles. The select net of each port is
the one on the macro pin in the layout's netlist (``layout/final.v``), and
its source is the first driver past buffers and inverters. In the RTL the
bank selects are ``!(write_update || write_clear)`` on port 0 and
``!(stage_update[1] || fetch_read)`` on port 1 (evp_bank.sv), and the table
selects are the registers csb0_q and csb1_q (evp_tables.sv). The share of
cycles in which each port is selected is listed below, with the number of
separate selections, which is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 10 10 10

   * - Port
     - Select net
     - Source
     - 102.4 MHz (%)
     - 115.2 MHz (%)
     - Selections
   * - g_bank[0] port 0
     - net3222
     - _23588_ (nor2_1)
     - 2.35
     - 2.16
     - 22
   * - g_bank[0] port 1
     - net3223
     - _23589_ (or2_0), inverted
     - 2.35
     - 2.16
     - 22
   * - g_bank[1] port 0
     - net14690
     - _23715_ (nor2_1)
     - 2.36
     - 2.18
     - 28
   * - g_bank[1] port 1
     - net3230
     - _23734_ (nor2_1)
     - 2.36
     - 2.18
     - 28
   * - g_bank[2] port 0
     - _01153_
     - _23799_ (and2b_4)
     - 2.38
     - 2.19
     - 35
   * - g_bank[2] port 1
     - net3231
     - _23800_ (or2_4), inverted
     - 2.38
     - 2.19
     - 35
   * - g_bank[3] port 0
     - net3234
     - _23881_ (nor2_1)
     - 2.34
     - 2.16
     - 20
   * - g_bank[3] port 1
     - net3236
     - _23920_ (nor2_1)
     - 2.34
     - 2.16
     - 20
   * - g_bank[4] port 0
     - net3237
     - _23961_ (nor2_1)
     - 2.33
     - 2.15
     - 15
   * - g_bank[4] port 1
     - net3240
     - _23962_ (nor2_1)
     - 2.33
     - 2.15
     - 15
   * - g_bank[5] port 0
     - net3245
     - _24039_ (nor2_1)
     - 2.34
     - 2.16
     - 19
   * - g_bank[5] port 1
     - net11541
     - _24040_ (nor2_1)
     - 2.34
     - 2.16
     - 19
   * - g_bank[6] port 0
     - net3248
     - _24119_ (nor2_2)
     - 2.35
     - 2.17
     - 25
   * - g_bank[6] port 1
     - net3250
     - _24120_ (nor2_1)
     - 2.35
     - 2.17
     - 25
   * - g_bank[7] port 0
     - net11543
     - _24199_ (nor2_4)
     - 2.35
     - 2.17
     - 24
   * - g_bank[7] port 1
     - net3257
     - _24200_ (nor2_1)
     - 2.35
     - 2.17
     - 24
   * - u_tables.g_table[0] port 0
     - net13294
     - csb0_q (sdfstp_1)
     - 13.69
     - 12.61
     - 258
   * - u_tables.g_table[0] port 1
     - net3120
     - csb1_q (sdfstp_1)
     - 13.11
     - 12.08
     - 2
   * - u_tables.g_table[1] port 0
     - net17670
     - csb0_q (sdfstp_1)
     - 13.69
     - 12.61
     - 258
   * - u_tables.g_table[1] port 1
     - net13760
     - csb1_q (sdfstp_1)
     - 13.11
     - 12.08
     - 2
   * - u_tables.g_table[2] port 0
     - net3132
     - csb0_q (sdfstp_1)
     - 13.69
     - 12.61
     - 258
   * - u_tables.g_table[2] port 1
     - net3134
     - csb1_q (sdfstp_1)
     - 13.11
     - 12.08
     - 2
   * - u_tables.g_table[3] port 0
     - u_tables.g_table[3].csb0_q
     - csb0_q (sdfstp_1)
     - 13.69
     - 12.61
     - 258
   * - u_tables.g_table[3] port 1
     - net3141
     - csb1_q (sdfstp_1)
     - 13.11
     - 12.08
     - 2

At 102.4 MHz the bank ports are deselected in 97.62% to 97.67% of the
cycles and the table ports in 86.31% (port 0) and 86.89% (port 1). Both
ports of a bank have the same duty. Each update reads on port 1 and writes
on port 0 some stages later, and the readout's fetches on port 1 match its
clears on port 0 in number. Table port 1 is selected in one long stretch
for each of the two acquisitions, while pixels arrive. At
115.2 MHz the selected cycles are the same in number, spread over a longer
run, so the bank ports are deselected in 97.81% to 97.85% and the table
ports in 87.39% and 87.92%.

5 Conclusion
------------

The macros' Liberty power of 61.2 mW (68.8 mW at 115.2 MHz) is charged on
every clock edge of all 24 ports, while a bank port is selected in
2.2% to 2.4% of the cycles and a table port in 12% to 14%. Gating each port
clock by its select, so that the port is clocked only in its selected cycles
and the one after, removes that charge in all other cycles. With the
internal power of each port scaled by that share of cycles and the 32 mW of
added macro powers kept, the script estimates the macro power at no more
than 35.5 mW at 102.4 MHz and 35.6 mW at 115.2 MHz, within the goal of 40 mW
of evp_compact_lp.limits.toml and evp_fast_lp.limits.toml. With the other
groups unchanged the total falls to about 74.9 and 78.3 mW, against the
goals of 84 and 88 mW. The added macro powers then make up about nine tenths
of the macro power, so the goal rests on those figures more than on the
gating.

6 Unchecked points
------------------

* The duty is the time that csb spends low, not a count of sampled edges.
  It equals the cycle count only because the workload has no cell delays,
  and no VCD was written to confirm it cycle by cycle.
* The estimate leaves out the power of the new clock gates and of their
  enable logic, and counts one extra cycle for every selection even where
  two selections are a single cycle apart. It assumes that the revised RTL
  selects the ports in the same cycles.
* The script was seen to fail on bad copies of the compact run. With the
  instance table cut in the middle of row 100,001 it ended in ``power
  groups: FAIL: .../instances.tsv:100001: unparsed row``, and with 3,000
  rows of other logic taken out in ``groups give 4.894 mW against
  combinational_power_mw 4.996``, both with exit status 1.
