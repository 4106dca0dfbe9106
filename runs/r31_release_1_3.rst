r31 Sign-off of release 1.3
===========================

One ``make signoff`` on a clean clone of commit e821fbf, with an empty
build folder and without ``--record``, so that sign-off's record check
held every figure to runs/signoff.csv, then ``make signoff-release`` on that
build. The run took 101 minutes and ended in ``signoff: 31 passed, 0
failed``.

1 Sign-off runs
---------------

The verdicts of the sign-off runs are listed below.

::

    SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS evp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PARTIAL evp_compact_spares (not signed off): 6 passed; not run: ...
    SIGNOFF PASS evp_compact_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS evp_fast_fix: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable on a clone with no lock folder beside it;
``signoff lock`` in the working checkout gave LOCK PASS. The run of
evp_compact_spares is its logic group alone (size, structure, crossings,
equiv, frozen, rtl), all six passed, as make signoff requires. The record
check passed in both fix configurations (17 and 18 items), and the main
figures are those of r27 for evp and evp-eco and of r30 for the fixed
layout, listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - evp
     - evp-eco
     - evp_compact_fix
     - evp_fast_fix
   * - Setup slack at ss, hold slack at ff
     - +1.003, +0.114 ns
     - +0.733, +0.101 ns
     - +1.496, +0.078 ns
     - +0.411, +0.078 ns
   * - Power, static IR drop
     - 128.3 mW, 0.23%
     - 129.1 mW, 0.23%
     - 132.6 mW, 0.23%
     - 143.5 mW, 0.25%
   * - Clock skew, port skew at ss
     - 0.361, 0.203 ns
     - 0.453, 0.190 ns
     - 0.422, 0.164 ns
     - 0.422, 0.164 ns

The sown base and the fixed layout of this build are equal byte for byte
to those of r30 (their DEFs).

2 Project checks
----------------

Every part of make signoff passed: the frozen layout's own checks, the
ECO's checks and the test of the updated extraction rules, the spare
checks (``spares checks: 4 passed``), the spare checks' own test on
doctored copies (``spare checks: 50 runs, 0 not as expected``), the fix's
checks (``fix checks: 6 passed``), ``ABORT FIX TEST PASS``, ``ABORT FIX
GATES PASS`` on the patched synthesized netlist and the fixed layout's
netlist, ``ABORT STATES PASS``, the checks at each grade (route check of
the sown base and of the fixed layout in both modes, clock report, current
density 73.4% and 79.6%, paths through the new gates: ``fix checks at
compact: 5 passed`` and ``at fast: 5 passed``), and the check of all six
view sets (11 views each).

3 Release bars
--------------

``make signoff-release`` on the same build ran ``signoff run --release``
on the four configurations:

::

    signoff run signoff/evp.toml --release               SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/evp_eco.toml --release           SIGNOFF PASS evp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_compact_fix.toml --release   SIGNOFF PASS evp_compact_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_fast_fix.toml --release      SIGNOFF PASS evp_fast_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff release: 4 passed, 0 failed

At a release, sign-off leaves out the extra bench (tests/abort_fix), whose
runs on the patched RTL and on both netlists are the project's own (section 2).

4 Frozen count of the sowing
----------------------------

The frozen check of evp_compact_spares counts 101 nets rerouted against
release 1.2, and the sowing routed 100 tie nets (spare_g000_lo to
spare_g099_lo). The 101st is the metal fill of met2. The fill clearance
of the sowing took out the met2 fill within 3 um of the new tie wires and
vias, the space_to_non_fill of the platform's fill rules. Apart from the
100 tie nets, that fill is the only difference between the two layouts in
any layer, and a frozen layer covers the wires, vias and fill on it, so the
fill of met2 makes the 101st entry.

::

    spares/round_1_1.finish.log    [INFO UKN-0704] Fill shapes taken out near the new routes: 1 layers, 31 shapes.
    spares/final/fill_removed.rpt  met2       31

The two DEFs of this build (build/compact/final/evp.def and
build/spares/final/evp.def, equal byte for byte to those that the check
wrote) compare as listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.2
     - Sown base
   * - Nets (NETS section)
     - 43,895
     - 43,995
   * - Nets whose statement differs
     -
     - the 100 tie nets, all new
   * - SPECIALNETS (vccd1, vssd1)
     - 2
     - 2, unchanged
   * - Fill shapes on met2
     - 109,572
     - 109,541
   * - Fill shapes on met1, met3, met4 and met5
     - 21,855, 94,911, 135,003, 83,538
     - unchanged
   * - Entries that differ on some layer
     -
     - 101, the 100 tie nets and the fill of met2

Each of the 31 shapes lies within 3 um of the met2 wiring of one tie net:
5 of spare_g010_lo, 5 of spare_g018_lo, 18 of spare_g049_lo and 3 of
spare_g074_lo. No signal or supply net other than the tie nets changed, so
nothing is to be fixed. The ABORT fix took out no fill, and its count of 26
holds nets only.

Whether each of the 31 shapes had to go was not checked against the DRC
deck with the fill kept. The stage lists no shape that it takes out, so the
shapes were matched to tie nets afterwards, by the width of a met2 wire
(0.14 um) and of a via pad (0.32 um) widened by the 3 um clearance.
