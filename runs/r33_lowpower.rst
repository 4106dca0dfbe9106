r33 Low-power revision: layout, clock balance and first sign-off
================================================================

This record covers the development of the lowpower layout (specification,
section 16) from the revision's RTL to its first sign-off at both grades.
Every run was made with make from the scripts of the commit named in
runs.csv, in one build folder, each stage restarting from the last database
that its inputs left unchanged. The release figures come from a later run
of make signoff on a clean clone, which has a record of its own.

1 First layouts
---------------

The revision synthesized to 28,164 cells with the 24 gates and their 24
select registers, and placement put each gate at its macro clock pin
(``Placed 24 macro clock gates at their clock pins``). The first routed
layout (r33a) stopped in the clock balance after detailed routing::

    [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads for net
    clknet_leaf_612_core_clk: port_clock20216 is under dont_touch

A leaf net that the balance delays took a port clock buffer among its
loads, which the repairs keep. The balance now lifts dont_touch from such
loads for the insertion and sets it again.

The layout of r33b closed at the flow's estimate (+0.351 ns setup, +0.119 ns
hold at 8.680556 ns, no router marker), but its clock report failed eight
items at ss_100C_1v60 and six at tt_025C_1v80::

    FAIL: g_bank\[4\].u_bank.u_sram.u_sram/clk1 lies +0.309 ns off its registers (at most 0.174)
    FAIL: g_bank\[3\].u_bank.u_sram.u_sram/clk0 lies +0.297 ns off its registers (at most 0.174)
    FAIL: pixel registers lie 0.252 ns off the mean of core_clk (at most 0.174)
    FAIL: clock slew 0.181 ns at u_pixel_in.in_sor$_DFF_PP0_ (at most 0.150)

Each gate adds 0.32 to 0.44 ns between the tree and its macro pin at
ss_100C_1v60 (section 3). The tree builder takes the gate's clock input
for a sink at the ends of the tree like any register, so the macro pins
came late by up to the gate's delay. The pin balance after the tree tried
only nets within reach whose loads were near the gate, and the balance on
the extracted route only leaf nets with registers, which arrive no earlier
than the pin's own leaf. Three changes followed, none of which alters the
compact layout (its final DEF and its sown field were rebuilt equal byte
for byte):

* A macro pin behind its own gate is moved and buffered at the gate's
  clock input, and its arrival is read at the macro pin.
* After the tree, such a gate tries the tree net one level up first.
* On the extracted route, a late gate moves one level up, judged on
  placement estimates with the pin on that net. Judged by the extracted
  arrival at the leaf buffer's input instead (r33c), one move took a net of
  another branch and put g_bank[4]'s pin 0.37 ns later, and the next
  moves left it 0.432 ns early.

r33c also showed the typical-corner slew of 0.162 ns on six readout
registers, whose leaf net a repair had left on a buf_2. The balance of the
lowpower layout therefore sizes up the driver of each leaf net whose
register clock pins take more than 0.25 ns at ss_100C_1v60
(ROUTED_CLOCK_SLEW), which r33d sized to clkbuf_4 and then stopped on a
net that a move of the same round had removed (``dbNet_getITerms: the
object was destroyed``). The nets are now kept by name.

2 Reset and reset bypass
------------------------

Two faults of the revision's RTL were found while the layouts ran, both by
reading the design, and fixed in eco/lowpower.patch.

* The select registers were cleared by the core reset, which also sets the
  csb registers at once. A reset between an access and its deselect edge
  took that edge away and left the row open (DR-28's fault, by another
  route). A probe in a scratch copy of the ABORT and reset bench held bank
  3's port 0 selected for about 30,000 cycles after a reset in the clear.
  The reset now sets the select registers, which holds the gates open
  while it lasts. Neither tests/abort_reset nor the wrapper check detects
  the old version, because the macro models show an open row only as a
  read collision, and the check starts after the reset.
* A sign-off run of the r33b layout failed its crossing check::

      fail reset/core_rst_n: presetn to u_apb.irq: stage 1 of 2 (u_apb.irq) must feed one
      flip-flop of its own clock and nothing else ...

  Synthesis had mapped the test bypass of the pclk reset synchronizer into
  an a222oi with the consensus term presetn AND release_n, so presetn
  reached the pclk flops with test_mode low. The bypass of each reset
  synchronizer is now a sky130_fd_sc_hd__mux2_1 instance, which synthesis
  keeps. The same run failed two slew items (0.826 ns at a correction
  gate's enable against 0.75 ns), which did not recur on the later layout,
  and was not followed further.

The spare sowing found each lane's compare_valid register by the name
``compare_valid$_DFF_PP0_``, which the revision's synthesis gives as
``$_DFF_PN0_``. It now takes any flop type.

3 Final layout and sign-off
---------------------------

The layout of r33e closed at +0.288 ns setup and +0.113 ns hold on the
flow's estimate, with no router marker, 735 tracks of global-route overflow
over the adjusted capacity (the compact layout's run gave 501 in the same
build) and a utilization of 68.3%. The clock report passed at all three
corners. The spare field was sown into it in the first attempt, 800 cells
in 100 groups (21 seeded), 4,003.8 um2, 0.86% of the cell area, and
eco/check_spares.py passed. The project's checks of the revision passed::

    SCAN PASS: 16 chains, 7742 flops, 1028 cycles, 6007665 flop and 8722 scan_out compares
    EQUIV PASS (synth): build/lowpower/synth/evp.v
    EQUIV PASS (layout): build/lowpower/spares/netcheck/layout/evp.v
    floorplan check: PASS, 0 failed and 0 open items
    lowpower checks at compact: 4 passed, 0 failed

One of those four, the route check of the sown layout, ran nothing: when
eco/fix.mk was split so that both layouts could sow a field, the
definitions of spares-route-check and spares-checks were dropped, and make
counted the empty targets as passed. That held from commit e7bff32 to
commit fdfc45a, which defines them again. Run then, the route check of the
sown layout passed in both modes::

    slack: setup func 0.288 ns
    slack: hold func 0.113 ns
    route check func: pass
    slack: setup shift 0.780 ns
    slack: hold shift 0.113 ns
    route check shift: pass

Both configurations then signed off on that build with ``--record``, whose
rows were set aside so that the release run records its own::

    SIGNOFF PASS evp_compact_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS evp_fast_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of both runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - evp_compact_lp (102.4 MHz)
     - evp_fast_lp (115.2 MHz)
   * - Setup slack, ss_100C_1v60
     - +1.553 ns
     - +0.468 ns
   * - Hold slack, ff_n40C_1v95
     - +0.106 ns
     - +0.106 ns
   * - power_mw (goal at most 84.0, 88.0)
     - 73.45 mW
     - 76.72 mW
   * - macro_power_mw (goal at most 40.0)
     - 35.53 mW
     - 35.65 mW
   * - IR drop, vccd1
     - 0.14%
     - 0.15%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Frozen against the fixed compact die
     - ports, pins, pin order, outline: 0 changes
     - 0 changes
   * - Mutants, coverage of lines
     - 90% (27 of 30), 99.7%
     - 90%, 99.7%

The power of both runs is split by group below, against the fixed compact
die of release 1.3 (r32), with ``flow/power_groups.py``.

==============  ==============  ===========  ==============  ===========
Group (mW)      Fixed, 102.4    Low-power    Fixed, 115.2    Low-power
==============  ==============  ===========  ==============  ===========
Bank macros     69.40           25.28        75.06           25.33
Table macros    23.79           10.24        25.75           10.33
Flops           17.87           17.95        19.33           19.42
Clock tree      16.50           14.83        18.18           16.27
Other logic     5.00            5.15         5.23            5.39
Total           132.55          73.45        143.55          76.72
==============  ==============  ===========  ==============  ===========

The macro groups include the macro powers of the limits (24 mW for the
banks, 8 mW for the tables). The macros' own Liberty power, from the
instance table of each run, is listed below.

==============  ==============  ===========  ==============  ===========
Liberty (mW)    Fixed, 102.4    Low-power    Fixed, 115.2    Low-power
==============  ==============  ===========  ==============  ===========
8 banks         45.40           1.28         51.06           1.33
4 tables        15.79           2.24         17.75           2.33
==============  ==============  ===========  ==============  ===========

The bank ports are now clocked in 2.5 to 2.6% of the cycles and the table
ports in 13.2 to 14.4%, against 100% before, for selects of 2.3% and 13.1
to 13.7%. The clock tree saves 1.7 mW, since the 24 gates end the branches
that drove the macro pins on every cycle.

The enable of every gate meets its clock-gating check by at least 4.006 ns
of setup at ss_100C_1v60 (g_bank[3], port 0, 102.4 MHz parasitics) and
0.324 ns of hold at ff_n40C_1v95, and every gated macro pin lies within
0.132 ns of the registers that capture its read data or drive its inputs
(``make lowpower-gate-paths``). The gate adds 0.32 to 0.44 ns at ss and
about 0.11 ns at ff between its clock input and the macro pin.

4 Mutants
---------

Three mutants survived the sign-off bench. Two are the known survivors of
the released RTL (u_common_mode.row_line never reset, and bit 20 of the
majority term of total_carry_q, runs/r28_mutant_contract.rst). The third
inverts the select into select1_q of table 3, which keeps that port's gate
open in almost every cycle. It changes only the power, so no bench on the
ports can see it, and the wrapper check is left out of the netlist that
sign-off's mutants run on. The extra bench of both configurations now
binds the port clock check of tests/port_clocks to the macro models, which
flags such a gate. Whether sign-off's mutant run counts it as caught is
shown by the next run.

5 Not checked
-------------

* The sign-off runs above were made before the sowing counted its seeds in
  the share of their tiles. The field of the later build puts 54 of the 100
  groups in the centre region, whose cells are 53.9% of the logic, against
  55 before.
* The acquisition power of this layout was read on the layout of r33b only
  (144.6 mW at 102.4 MHz and 158.6 mW at 115.2 MHz over 4,096 cycles, with
  the whole workload within 0.4% of sign-off's figure).
* The enable setup at ss was read with the parasitics of the 102.4 MHz
  run only, and each timing of the gates rests on typical-only SRAM views.
