r16 to r18 Closure of the frozen layout
=======================================

These runs rebuilt evp with the closure changes made since
r12: the correction lanes in placement regions (r15), the clock buffers of
the port registers on the global routes (r13), the minimum hole rule on
met3 and met4 in the router's technology view, the supply feed at the ends
of the met5 straps, and the locked outline and density goals. Each was a
whole sign-off run, ``signoff run signoff/evp.toml``, on both modes at every
corner.

1 r16, met5 straps of 3.2 um
----------------------------

The first run of that layout with 1.6 um straps (a run of the drop analysis
alone on r12) passed IR at 0.35% and 0.36%, but the project's
current-density check failed on single via4 cuts at the macro rings (up to
2.70 mA against 2.49 mA). The straps were widened to 3.2 um (commit
c98a5ec) and r16 made on that layout. It passed 28 checks and failed one::

    FAIL  electrical   18 of 19 items passed, 386 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The setup repair after the tree had rebuffered the net of core_rst_n and
joined the port to its synchronizer flop. The tree hook now marks every
signal port net do-not-touch ahead of its repair (commit 974ccaa). That
moved the tree's repairs, and the clock report then left clk0 of table 1
0.198 ns ahead of its registers, which the global-route hook now mends as
it does the port registers (commit 63f95e7).

2 r17, make signoff
-------------------

``make signoff SIGNOFF_ARGS=--record`` at 63f95e7 passed 28 checks and
failed one::

    FAIL  electrical   17 of 19 items passed, 573 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst remap14134/B2 0.7535 ns (at most 0.75), _26968_/A 0.7528 ns (at most 0.75)

The repair after global route had seen the net under the limit on the
global routes. It now keeps a 10% slew margin (commit 0836e84), and
``--only electrical,slack`` passed on the layout rebuilt with it.

3 r18, make signoff
-------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 0836e84, from an empty
build folder, took 28 minutes::

    SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 760 s
            drop/vccd1: 0.20856 % (at most 2), 3.75 mV at g_bank[4].u_bank.u_sram.u_sram (2361.35, 827.53)
            drop/vssd1: 0.23122 % (at most 2), 4.16 mV at g_bank[2].u_bank.u_sram.u_sram (1174.65, 827.53)
    PASS  drc          3 of 3 items passed
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    CURRENT DENSITY PASS: worst 65.7% of the limit, via4 of vccd1 at (75.38, 826.88)
    signoff: 10 passed, 0 failed

Every project check of make signoff passed: xcheck, the floorplan check,
the scan shift simulation of 16 chains (7,718 flops), equivalence of the
synthesized and the layout netlist, the route check of both modes, the
clock report at three corners, the hold share and the current density.
signoff/pending held no row of the frozen layout. runs/signoff.csv was
recorded from this run, and this layout is the frozen database of the ECO.

4 Figures
---------

The main figures of the runs are compared below with r12.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - r12
     - r18
   * - Setup, ss, func / shift (ns)
     - +0.670 / +0.985
     - +1.003 / +1.206
   * - Hold, ff (ns)
     - +0.101
     - +0.114
   * - Clock skew, port skew, ss (ns)
     - not kept
     - 0.361, 0.203
   * - Pixel registers off the core_clk mean, ss (ns)
     - 0.206
     - 0.112
   * - Static IR drop, worst rail
     - 0.043% (ideal met5 pins)
     - 0.23% (strap ends)
   * - Worst current density
     - not checked
     - 65.7% (via4)
   * - Power, typical (mW)
     - 128.0
     - 128.3
   * - Wire length (m)
     - 2.58
     - 2.77
   * - Placed cells, utilization (%)
     - 37,647, 57.4
     - 38,254, 57.4
   * - Hold share (%)
     - 0.49
     - 0.27
   * - DRC (with density), LVS
     - 0 (density not run), pass
     - 0, pass
   * - Mutants, coverage (%)
     - 93.3 / 100, 99.7 / 99.2
     - 93.3 / 100, 99.7 / 99.2
