r30 ABORT fix on the compact layout
===================================

This record covers the two ECO stages of the ABORT fix (specification,
section 15) on the routed compact layout of release 1.2, the three routing
methods tried for the metal-only stage, and the sign-off of the fixed
layout at both grades. The stages were built with ``make spares`` and
``make fix`` from the scripts of commit 242f7d3 and e821fbf, on the
compact build of release 1.2 rebuilt here (its DEF equal byte for byte to
that of r27). Two builds of both stages from empty folders gave the same
DEFs byte for byte. The sign-off runs below were made on that build with
``--record``.

1 Sowing
--------

The field has 100 groups (19 seeded at the lanes' compare_valid registers
and at units that no group reached within 80 um, 81 shared out by cell
count), 800 cells and 4,003.8 um2, 0.86% of the 464,898 um2 of cells. The
first placement took free sites wherever the cell-free rows allowed, and
its tie nets could not be routed: 297 input pins had no access point,
because held met1 wires crossed them. Cells now take only positions where
each input pin keeps a met1 track free of held wiring, with the tracks on
either side counted as well. One group (g072, in the band at x = 1,575 um,
y = 1,460 um) still kept two or three DRC markers on met2 after three
passes of the tie-net route, so the field was sown again with no spare
within 10 um of those markers, and that attempt routed clean in its first
pass. The figures of the sown base are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Largest distance of a tie cell from its target, of a spare from its
       tie cell
     - 17.0 um, 41.3 um
   * - Largest distance from a unit's middle cell to a group
     - 74.6 um (u_window lane 5)
   * - Largest distance from a group to the nearest cell of a unit
       (eco/check_spares.py)
     - 33.1 um (u_pclk_reset)
   * - Tie nets, layers
     - 100 nets, li1, mcon, met1, via and met2
   * - Metal fill taken out
     - 31 shapes on met2
   * - Frozen check against release 1.2 (evp_compact_spares, logic group)
     - placement, clock_tree, ports, pins, pin_order, outline and the
       layers via2 to met5 unchanged; cells_added 800, cells_removed 0,
       cells_moved 0, cells_resized 0, nets_rerouted 101
   * - Logic group (size, structure, crossings, equiv, frozen, rtl)
     - 6 passed, equal to the released RTL

A comparison of the NETS sections of the two DEFs found only the 100 tie
nets changed. The 101st entry of the frozen check's count is the met2
fill, which the sowing's fill clearance changed (r31, section 4).

2 Metal-only fix
----------------

For each lane the nearest unused spare and2 was taken, nearest pair first,
at 9.6 to 33.7 um from compare_valid. Each joins the net that fed
compare_valid's D pin (ev_valid, or the hold or repair buffer after it) and
the enable net of the lane's own clock gate (run), and drives compare_valid
on a new net abort_fix_k.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 30 24

   * - Lane
     - Spare
     - Distance
     - A (ev_valid side)
     - B (run)
   * - 0
     - spare_g001_and2
     - 16.0 um
     - u_window.ev_valid[0]
     - net13385
   * - 1
     - spare_g000_and2
     - 9.6 um
     - net3158
     - net13385
   * - 2
     - spare_g002_and2
     - 14.8 um
     - net3159
     - net13385
   * - 3
     - spare_g003_and2
     - 13.1 um
     - u_window.ev_valid[3]
     - net13385
   * - 4
     - spare_g007_and2
     - 19.0 um
     - net19928
     - net6756
   * - 5
     - spare_g005_and2
     - 15.2 um
     - net19961
     - net13385
   * - 6
     - spare_g006_and2
     - 33.7 um
     - net19924
     - net6756
   * - 7
     - spare_g004_and2
     - 14.3 um
     - u_window.ev_valid[7]
     - net6756

Three methods were tried for the routing, each against the cause found in
the one before.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - Method
     - Result
   * - 1
     - Every touched net (26) routed whole on met1 and met2 around the held
       wiring.
     - Clean at the first pass; a whole sign-off run of evp_compact_fix
       passed every check but frozen, whose layers setting found via2,
       met3, via3 and met4 changed: the old routes of net13385,
       u_window.ev_valid[0], u_window.ev_valid[3] and net3159 had climbed
       to met3 or met4, and went with the whole-net route.
   * - 2
     - The new nets and the tie nets routed whole; the ten nets that gain
       or lose a pin keep their wiring, lose only the lost pin's access via
       and the li1 and met1 pieces that then reach nothing
       (eco/prune_routes.py), and get a branch from each new pin to the
       kept wiring, one branch of a net a pass (16 branches, 5 passes).
     - Passes 1 and 2 clean; pass 3 stopped with no access point for
       spare_g002_and2/B, which the routes of the earlier passes had shut
       in.
   * - 3
     - As 2, with met1 kept free over every new pin that a later pass
       joins.
     - All 5 passes clean at the first try, no DRC marker or antenna
       violation, and the frozen check passes with via2 to met5 held.

Try 3 is the fix. It changes li1, mcon, met1, via and met2, and the frozen
check of both fix configurations found 0 cells added, removed, moved or
resized against the sown base, 26 nets rerouted, and base layers, clock
tree, ports, pins, pin order, outline and the layers via2, met3, via3,
met4, via4 and met5 unchanged. No fill was taken out, and no antenna repair
was needed, so no jumper was added.

3 Sign-off
----------

One whole sign-off run of each fix configuration was made on this build,
with ``--record``. Both ended in ``SIGNOFF PASS`` with 30 checks passed
(rebuilt, levels and faults not applicable). The figures are listed below
against those of r27 for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - evp_compact (r27)
     - evp_compact_fix
     - evp_fast (r27)
     - evp_fast_fix
   * - Setup slack at ss, func / shift
     - +1.492 / +1.591 ns
     - +1.496 / +1.588 ns
     - +0.407 / +0.506 ns
     - +0.411 / +0.502 ns
   * - Hold slack at ff
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
   * - Clock skew, port skew at ss
     - 0.422, 0.164 ns
     - 0.422, 0.164 ns
     - 0.422, 0.164 ns
     - 0.422, 0.164 ns
   * - Power at the workload
     - 132.5 mW
     - 132.6 mW
     - 143.5 mW
     - 143.5 mW
   * - Static IR drop
     - 0.23%
     - 0.23%
     - 0.25%
     - 0.25%
   * - Cell area, wire length
     - 460,895 um2, 2.893 m
     - 464,898 um2, 2.897 m
     - 460,895 um2, 2.893 m
     - 464,898 um2, 2.897 m
   * - DRC with density, LVS, routing, antenna
     - pass
     - pass
     - pass
     - pass

The paths through the new gates, read by ``make fix-paths`` on sign-off's
parasitics of each corner, are summarized below as the worst of the eight
lanes. A is the ev_valid side, B the run side; every path ends at a
compare_valid D pin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grade and corner
     - A setup
     - A hold
     - B setup
     - B hold
   * - 102.4 MHz, ss_100C_1v60
     - +6.674 ns
     - +1.156 ns
     - +5.578 ns
     - +1.558 ns
   * - 102.4 MHz, ff_n40C_1v95
     - +8.646 ns
     - +0.291 ns
     - +8.230 ns
     - +0.453 ns
   * - 115.2 MHz, ss_100C_1v60
     - +5.589 ns
     - +1.156 ns
     - +4.493 ns
     - +1.558 ns
   * - 115.2 MHz, ff_n40C_1v95
     - +7.561 ns
     - +0.291 ns
     - +7.145 ns
     - +0.453 ns

The run-side paths start at u_control.state, through the buffers of run.
Each lane's paths are listed below: setup at ss_100C_1v60 at each grade,
and hold at ff_n40C_1v95, which is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 12 12 12 12 12

   * - Lane
     - Spare
     - A setup, 102.4
     - A setup, 115.2
     - A hold
     - B setup, 102.4
     - B setup, 115.2
     - B hold
   * - 0
     - spare_g001_and2
     - +7.018
     - +5.933
     - +0.323
     - +5.797
     - +4.712
     - +0.690
   * - 1
     - spare_g000_and2
     - +6.857
     - +5.772
     - +0.371
     - +5.834
     - +4.749
     - +0.676
   * - 2
     - spare_g002_and2
     - +6.674
     - +5.589
     - +0.383
     - +5.578
     - +4.493
     - +0.606
   * - 3
     - spare_g003_and2
     - +7.057
     - +5.972
     - +0.307
     - +5.819
     - +4.734
     - +0.681
   * - 4
     - spare_g007_and2
     - +7.036
     - +5.950
     - +0.325
     - +6.347
     - +5.262
     - +0.468
   * - 5
     - spare_g005_and2
     - +7.092
     - +6.007
     - +0.307
     - +5.801
     - +4.716
     - +0.686
   * - 6
     - spare_g006_and2
     - +6.979
     - +5.894
     - +0.359
     - +6.298
     - +5.213
     - +0.488
   * - 7
     - spare_g004_and2
     - +7.139
     - +6.054
     - +0.291
     - +6.389
     - +5.304
     - +0.453

All slacks are in ns.

4 Project checks and tests
--------------------------

The project's checks of the two stages all passed on this build: the field
check of both stages (``SPARES PASS``), banned cells (0 of 257,561, spares
included), hold-buffer share 1.05%, the floorplan check, the scan shift of
16 chains with 7,718 flops, the equivalence of the sown base with the
released RTL and of the fixed netlist with the patched RTL, and at each
grade the route check of both modes on the sown base and on the fixed
layout (setup +1.367 / +0.282 ns and hold +0.105 ns in func mode at
102.4 / 115.2 MHz), the clock report (pixel registers 0.120 ns off the mean
at ss) and the current density (73.4% and 79.6% of the limit). The spare
checks failed, as they must, on 24 doctored layouts (tests/spares, 50 runs
as expected). The fixed netlist against the released RTL gave no proof
(the checker's budget ran out), which the equivalence check reports as a
failure.

``make abort-fix-test`` passed on the patched RTL and failed on the
released RTL at points 39 and 40, ``make abort-fix-gates`` passed on the
patched synthesized netlist and on the fixed layout's netlist, and
``make abort-states`` passed (runs/r29_abort_states.rst). The view sets of
both grades (``make views``) passed their check with 11 views each.

The locked testbench passed on the patched RTL (bench) and on the patched
synthesized netlist and the fixed layout's netlist (gatesim) in both
sign-off runs, with the fix's bench as an extra bench of each.

Not run: the extra bench is left out at a release by sign-off, so the
netlist runs above are the only gate-level runs of the fix's test at a
release. The sweep moves the ABORT across two events in one run; other
event patterns at the ABORT's edge were not searched.
