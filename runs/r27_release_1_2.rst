r27 Sign-off of release 1.2
===========================

This record covers the runs that fixed the two failures of r26 on the
compact layout (r27a to r27c) and the sign-off of release 1.2 from one
``make signoff SIGNOFF_ARGS=--record`` at commit 4649491 on a clean clone
(r27), with ``make signoff-release`` on that build.

1 Blockages after global placement and the port clock buffers
--------------------------------------------------------------

r26 failed on two layout items of the compact configurations, a full
adder driving 267 um (slew 1.09 ns at ss_100C_1v60) and four ct.1_b
markers in the centre gap. Both trace to the partial blockages at the
centre's inner corners, which stayed in the database through the flow:
each legalization pushed cells out of them, and the one after the
global-route hook's port clock buffers moved cells by up to 167 um. Three
runs of the compact layout decided the fix, each built from placement on
with the flow timed at 8.680556 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - r27a
     - The partial blockages are removed once global placement is done
       (flow/capture_place.tcl sources flow/drop_screens.tcl).
     - The legalization after the port clock buffers moved cells by
       13.6 um, the overflow after the tree fell from 771 to 578 tracks,
       and the flow's setup and hold slack were +0.280 and +0.105 ns. The
       clock report failed at ss_100C_1v60: the pixel registers lay
       0.285 ns off the core_clk mean against 0.174 ns. The latest six
       registers, in_data[60] to in_data[68], sat behind port clock buffer
       port_clock20415, which the global-route hook had added for
       registers early on its estimates, and came 0.162 ns late on the
       extraction. The routed balance found no earlier tree net within
       80 um that it could move them to.
   * - r27b
     - The routed balance (flow/clock_balance.tcl) judges the registers
       behind each port clock buffer as a group. When they lie off the
       mean by more than the tolerance, it tries every other clock buffer
       and the buffer's removal on placement estimates and takes the
       closest that stays within the hold and setup room of the
       registers.
     - One buffer was sized again and one removed, and the seven
       registers behind port_clock20415 were kept: the removal's change of
       -0.21 ns, read at the slow corner, was held against the hold room
       at the registers' outputs, read at the fast corner, and refused.
       The mismatch of corners was the cause, not the room.
   * - r27c
     - The change of the early arrival (the fast corner) is held against
       the hold rooms, and that of the late arrival against the setup
       room.
     - Four port clock buffers went in round 1 (-0.187 to -0.215 ns each).
       The clock report passed at all three corners, the pixel registers
       0.121 ns off the mean at ss_100C_1v60 (0.050 at ff, 0.061 at tt),
       the readout registers 0.085 ns. The flow's setup and hold slack
       were +0.280 and +0.105 ns.

On r27c, ``signoff run signoff/evp_fast.toml`` was started with its own
``--out`` and stopped once the release build began its own sign-off, so
that two sign-off runs did not share the machine. Its first
17 groups had passed, electrical among them; drc had not run. The verdict
of r27c's layout comes from the release run below, which rebuilt it.

The overflow of global route after the tree is 578 tracks on 561 gcell
edges (released layout: 65; r26: 771). Binned by location from the
congestion report, 337 tracks lie in the centre gap (x from 1,500 to
1,750 um; 288 of them vertical) and 208 in the logic band left of it
(x from 750 to 1,500 um, y from 1,000 to 1,250 um; 189 horizontal),
where the wiring of the register file and the window turns out of the gap
(runs/evp_compact_grt_congestion.png).
The centre region carries common mode, window, binning and the register
file at its placement density, and r25 found no area to give it
(runs/r25_fast_grade.rst, section 3). Detailed routing clears the overflow
with no violation, and 578 tracks is the best figure of the layout.

2 Sign-off
----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
4649491 with an empty build folder. It rebuilt the frozen layout, its ECO
and the compact layout, ran the sign-off of the four configurations and
every project check, and built the four view sets. It took 108 minutes
and ended::

    SIGNOFF PASS evp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evp-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS evp_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS evp_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: 30 passed, 0 failed

The lock group was not applicable in the clone, since no lock lies beside
it; ``signoff lock`` in the working checkout at the same commit passed.
The record rewrote runs/signoff.csv: the frozen and ECO figures equal
those of r26 (and r24, r24b), and the compact and fast rows changed as
the new layout gives them.

Every project check passed: the cross-check, the floorplan check of each
layout, the scan shift simulation and equivalence of each layout, the
route check of both modes at each grade, the clock report of each grade,
the hold-buffer share, banned cells, current density of each
configuration, the ECO's checks and the four view sets.

3 Figures
---------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen
     - ECO
     - Compact, 102.4 MHz
     - Compact, 115.2 MHz
   * - Setup slack at ss, func / shift
     - +1.003 / +1.206 ns
     - +0.733 / +1.013 ns
     - +1.492 / +1.591 ns
     - +0.407 / +0.506 ns
   * - Hold slack at ff
     - +0.114 ns
     - +0.101 ns
     - +0.078 ns
     - +0.078 ns
   * - Clock skew, port skew at ss
     - 0.361, 0.203 ns
     - 0.453, 0.190 ns
     - 0.422, 0.164 ns
     - 0.422, 0.164 ns
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Static IR drop, worst rail
     - 0.23%
     - 0.23%
     - 0.23%
     - 0.25%
   * - Power at the workload (workload period)
     - 128.3 mW (9.766 ns)
     - 129.1 mW (9.766 ns)
     - 132.5 mW (9.766 ns)
     - 143.5 mW (8.681 ns)
   * - Clock report, pixel and readout registers off the mean at ss
     - pass
     - pass
     - 0.121, 0.085 ns (bound 0.195)
     - 0.121, 0.085 ns (bound 0.174)
   * - Hold-buffer share
     - 0.27%
     - 0.55%
     - 1.05%
     - 1.05%
   * - Current density, worst via
     - 65.7%
     - 66.0%
     - 73.4%
     - 79.6%
   * - Utilization
     - 57.4%
     - 57.4%
     - 68.3%
     - 68.3%
   * - Pixel rate
     - 819.2 Mpixel/s
     - 819.2 Mpixel/s
     - 819.2 Mpixel/s
     - 921.6 Mpixel/s

The fast grade's power comes from the workload run at 8.680556 ns
(workload_ns 418,989 against 434,291), with 100.8 mW of macros. The worst
hold path at ff_n40C_1v95 is in_data[59] to px_data[59] of the pixel input
(+0.078 ns, against +0.125 ns in r26), at both grades and in both modes.
in_data[59] is one of the early pixel registers that the routed balance
moved to a later tree net within its room (+0.064 ns); why the path lost
47 ps against r26 was not traced.

The compact view sets (``make port-timing``) give the pixel inputs a setup
of -2.847 to -1.685 ns at ss and a hold of 0.999 to 1.263 ns at ff, and a
late insertion delay of core_clk of 4.248 ns at ss_100C_1v60, 2.244 ns at
tt_025C_1v80 and 1.489 ns at ff_n40C_1v95 (doc/integration.rst,
section 11).

4 Release runs
--------------

``make signoff-release`` ran ``signoff run --release`` on the four
configurations of that build, one at a time, in 102 minutes::

    signoff run signoff/evp.toml --release           SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/evp_eco.toml --release       SIGNOFF PASS evp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_compact.toml --release   SIGNOFF PASS evp_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_fast.toml --release      SIGNOFF PASS evp_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff release: 4 passed, 0 failed

5 Not checked
-------------

The lock group did not run inside the sign-off runs of the clone, full or
release (section 2); ``signoff lock`` in the working checkout passed
(``LOCK PASS``). The sign-off run started on r27c was stopped before its
drc group (section 1). The overflow after the tree stays above the
released layout's (section 1). The surviving bit-20 mutant stays unproved
and untested (runs/r25_mutant_proofs.rst).

CI ran on a clean clone of 4019d7a with an empty HOME (``ci: 11 passed,
0 failed``, 14 minutes, with the compact flow at 115.2 MHz through
detailed route and the early sign-off of evp_fast).
