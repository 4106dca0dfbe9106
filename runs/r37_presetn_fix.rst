r37 presetn fix: ECO of the frozen die, new layout of the low-power revision
============================================================================

After presetn, the pclk side of the access handshake acted on two
synchronizers of core state that presetn had just cleared, u_ack_sync and
u_core_reset_sync in evp_apb, as if the core had no acknowledge pending and
were out of reset. Two cases broke the interface description. With core_clk
stopped just after the core answered an access (ack still high), an access
set up in the first three pclk cycles after presetn completed at once with
the old access's read data, and a write was acknowledged and lost. With
both resets asserted and presetn released before core_rst_n, a write in the
first cycles was refused with pslverr and yet performed, because the pclk
side raised req while it still took the core as out of reset. Both are in
the RTL of every part: the frozen die, its kit-update ECO and the low-power
revision.

1 Fix
-----

``eco/presetn_fix.patch`` adds two flops to evp_apb, sampled_once and
sampled, which presetn clears and which are set one after the other once
the APB side is out of reset. sampled gates the transfer decode, so no
access is taken up, refused or answered before both synchronizers have
sampled the core. An access whose setup phase falls in the first four pclk
cycles after presetn rises is taken up in its access phase at the fifth
edge (interface description, section 10.2). ``rtl/`` stays frozen, and make
applies the patch to copies.

The low-power revision applies it after its own two patches
(``flow/layouts/lowpower.mk``) and was laid out afresh from synthesis with
its unchanged settings. The frozen die takes it by ECO on both of its routed
databases (``eco/presetn_eco.tcl``, ``eco/presetn.mk``): a tie, the two
flops and an and2 go into free sites with no start cell and no li1 or met1
signal wire over them, the and2 gates the only load of the psel input
buffer, the flops join the pclk leaf net and the reset net of the request
flop by a branch each, and the new nets and the buffer's net are routed
whole around the held wiring. Layout ``presetn`` (``flow/layouts/presetn.mk``)
holds the frozen die's patched copy and its synthesis.

2 Test
------

``tests/presetn`` drives the whole block on its ports (128 points: a read
and a write in each of the first four cycles with core_clk stopped after an
answered read, and writes to FRAMES and MODE in each of the first four
cycles with core_rst_n released 0 to 80 ns after presetn, each read back).
The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Design
     - Result
   * - Released RTL (``design.json``)
     - BENCH FAIL, 72 of 128 points: all 8 with core_clk stopped (B
       completes after 1 to 4 wait states with EDGE3's data, a write lost)
       and 64 of 120 with both resets (every point with core_rst_n 41 ns
       or more after presetn refused with pslverr and written)
   * - Frozen die's patched copy, low-power revision's RTL
     - BENCH PASS, 0 of 128 points failing; B waits 26 to 29 cycles with
       core_clk stopped, and both-reset writes are performed up to 38 ns
       and refused and not written from 41 ns
   * - Released synthesized netlist (``build/evp/synth/evp.v``)
     - BENCH FAIL, the same 72 points
   * - A copy that waits for sampled_once only
     - BENCH FAIL, the same 72 points
   * - Patched synthesis, both ECO netlists, the revision's synthesis and
       routed netlist
     - BENCH PASS on each (``make presetn-gates``)

``make presetn-test`` is in ``make ci``.

3 Clean-clone make signoff
--------------------------

``make signoff LP_SIGNOFF_ARGS=--record PRESETN_SIGNOFF_ARGS=--record`` ran
on a clean clone of commit bc020b4 with an empty build folder and ended
after 191 minutes with ``signoff: 45 passed, 4 failed``. CI's dry run of
the same commit ran beside it for its first 38 minutes. The parts are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Result
   * - Frozen layout, sign-off and checks
     - ``SIGNOFF PASS evp: 29 passed``, record check 17 of 17; every
       project check passing
   * - Kit-update ECO, sign-off and checks
     - ``SIGNOFF PASS evp-eco: 30 passed``; ``eco checks: 6 passed``
   * - presetn ECO of both databases
     - both stages placed the four cells in the first attempt and routed
       in two clean rounds (the new nets whole, then one branch each of the
       clock and reset nets)
   * - Sign-off of evp_presetn and evp_eco_presetn
     - ``SIGNOFF FAIL``, every check: ``there is no file
       build/presetn/design.json``. ``make presetn-eco`` built the ECO
       stages only, and the patched copy and its synthesis came later with
       the checks. On the development build they existed from earlier runs.
       Commit 501dc94 makes ``presetn-eco`` build them.
   * - presetn checks
     - ``presetn checks: 12 passed, 0 failed`` (banned cells of the eco
       stage; hold share, scan shift, equivalence with the patched RTL,
       clock report and route check of each stage; PRESETN GATES PASS on
       the patched synthesis and both ECO netlists)
   * - Sown base, fix and their checks and benches
     - as in r34; ``spares checks: 4 passed``, ``fix checks: 6 passed``,
       ABORT FIX TEST, GATES and STATES PASS
   * - Fixed compact die at both grades
     - ``SIGNOFF PASS evp_compact_fix: 30 passed``, ``SIGNOFF PASS
       evp_fast_fix: 30 passed``, record checks holding r34's figures
   * - Low-power revision: layout, spare field, checks and benches
     - ``lowpower parts: 9 passed, 0 failed``, PRESETN GATES PASS on its
       synthesis and routed netlist among them
   * - Low-power revision at 102.4 and 115.2 MHz
     - ``SIGNOFF FAIL evp_compact_lp: 28 passed; failed: antenna`` and the
       same at 115.2 MHz, on two nets (below); ``lowpower checks at
       compact: 4 passed``, the same at fast
   * - Acquisition power, hand-off views
     - 144.6 and 158.6 mW; all ten view sets checked, 11 views each

The antenna check failed these two nets at both grades:

.. code-block:: text

   net4724 on met4 at u_tables.g_table[2].u_sram.u_sram/addr0[0] (ratio 1183.60, at most 400.00)
   net4905 on met4 at u_tables.g_table[3].u_sram.u_sram/addr0[0] (ratio 576.80, at most 400.00)

Each is a met4 branch that reaches the table macro's address pin through
met5 and carries no diffusion, so its ratio is judged against the gate area
that the run-time LEF gives the macro pin. The layout tool's own antenna
check, after detailed route and in the ECO stage, found no violation on
this layout, while OpenROAD's check_antennas on its DEF finds the same two.
The previous layout of the revision (r34) passed, so the new route met the
fault by chance, and the flow had no check that would have seen it.
Commit f2232dd adds a step to the revision's spare stage
(``eco/antenna_reroute.sh``): OpenROAD's check on the sown layout, each
failing net routed again whole on met1 to met4, which keeps every branch
below met5 and joined to its driver, and a second check that must find
nothing. On that build it found the two nets before and none after, and
both routed in one clean round.

4 Runs after the fixes
----------------------

The runs below were made on r37's build after commits 501dc94 and
f2232dd, one sign-off at a time. ``git pull`` brought the clone to
8aabe9f. ``make LAYOUT=lowpower lowpower`` sowed the revision's spare field
again (the same two attempts and the same sown layout as before) and routed
net4724 and net4905 again in one clean round, and the second antenna check
found nothing. The sown layout equals that of the development build byte
for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/evp_eco_presetn.toml --record``
     - ``SIGNOFF PASS evp-eco-presetn: 29 passed; not applicable: lock,
       rebuilt, levels, faults, record``
   * - ``signoff run signoff/evp_presetn.toml --record``
     - not reached on this build. The development build's run of it, at
       commit 2bfb228 with the same configuration, gave ``SIGNOFF PASS
       evp_presetn: 30 passed; not applicable: rebuilt, levels, faults,
       record``; its ECO database, patched RTL and synthesis equal r37's
       byte for byte
   * - ``make LAYOUT=lowpower GRADE=fast signoff-lp-grade SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS evp_fast_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record``, antenna 1 of 1 passed
   * - ``make LAYOUT=lowpower GRADE=compact signoff-lp-grade SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS evp_compact_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record``, antenna 1 of 1 passed
   * - ``make LAYOUT=lowpower lowpower-grade-checks`` at each grade
     - ``lowpower checks at fast: 4 passed`` and ``lowpower checks at compact: 4 passed`` (route check, clock report with the pixel registers 0.168 ns off the mean at ss, current density 35.9% and 34.7% of the limit, gate paths)
   * - ``make signoff-lowpower`` (the revision's checks and benches)
     - ``lowpower parts: 9 passed, 0 failed`` on the rerouted layout: lowpower checks 6 passed, PORT CLOCK TEST and GATES PASS, ABORT RESET TEST and GATES PASS, ABORT FIX GATES PASS, PRESETN GATES PASS
   * - Acquisition power and the revision's view sets
     - ``make LAYOUT=lowpower acquisition-power``: 144.6 and 158.6 mW over
       the 4,096 cycles of the tagged frames (workload 72.6 and 75.8 mW, 0.3%
       under sign-off's); ``make views-compact_lp views-fast_lp``: both sets
       written again and checked, 11 views each

A first start of the 102.4 MHz run stopped at once, because
``make signoff-lowpower`` had been started beside it and both wrote the
same content stamp of the route stage; it was run again after the
115.2 MHz run.

5 Figures
---------

The figures of each configuration are listed below: r37 for the
configurations it signed off, the runs after the fixes for the others, and
r34 for the revision's release 1.4 layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - evp_presetn
     - evp_eco_presetn
     - evp_compact_lp
     - evp_fast_lp
   * - Setup slack at ss, func / shift
     - +1.003 / +1.206 ns
     - +0.733 / +1.013 ns
     - +1.773 / +1.865 ns
     - +0.688 / +0.780 ns
   * - Hold slack at ff
     - +0.114 ns
     - +0.101 ns
     - +0.140 ns
     - +0.140 ns
   * - Power, of it the macros
     - 128.31 mW, 93.19 mW
     - 129.12 mW, 93.19 mW
     - 72.82 mW, 35.53 mW
     - 76.03 mW, 35.66 mW
   * - IR drop
     - 0.23%
     - 0.23%
     - 0.14%
     - 0.15%
   * - Synthesized cells; cell area
     - 27,519; 438,546 um2
     - 27,519; 440,299 um2
     - 28,310; 460,239 um2
     - 28,310; 460,239 um2
   * - Cells added, removed, moved; nets rerouted
     - 4, 0, 0; 8
     - 4, 0, 0; 8
     - not an ECO
     - not an ECO

Against its start layout, each presetn layout keeps the setup and hold
slack, power and IR drop to the digits shown (evp: +1.003 ns, +0.114 ns,
128.31 mW; evp-eco: +0.733 ns, +0.101 ns, 129.12 mW). The revision's layout
of release 1.4 (r34) gave +1.553 / +0.468 ns of setup slack at the two
grades, +0.106 ns of hold slack, 73.45 and 76.72 mW and 28,164 synthesized
cells.

6 Not run or open
-----------------

Not run: a single ``make signoff`` that passes every part with these
commits, and ``make signoff-release`` on its build, so release 1.5 is not
released. evp_presetn was not signed off again on r37's build. The fixed
compact die of release 1.3 does not carry the fix.

The two flops of the frozen die's ECO are outside the scan chains. The case
of presetn during an access that the core has seen but not answered, with
core_clk stopped, is not tested (README, section 2). The layout tool's
antenna check passed two faults that OpenROAD's finds; only the revision's
spare stage runs the second check, the flow stages do not.
