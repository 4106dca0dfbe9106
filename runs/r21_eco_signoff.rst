r21 Combined sign-off of the frozen layout and its ECO
=====================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 56560f5, from an empty
build folder (the working tree differed from that commit only in documents
and in a make target that the run does not call). The run rebuilt the
frozen layout, signed it off, ran the project's checks of it, took the kit
update by ``make kit-update eco``, signed the ECO off at the scaled rules
and ran the project's checks of the ECO and ``make views``, in about an
hour on eight threads. Its last lines::

    SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 6 passed, 0 failed
    views check build/handoff/eco: pass, 11 views
    signoff: 16 passed, 0 failed

The frozen layout came out equal to r18 in every figure. runs/signoff.csv
holds the figures of both configurations from this run. A run an hour
earlier of the same commit with ``--record --release`` stopped both
sign-off runs at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``); every other part of it
passed.

After r21, ``signoff run --release`` ran on its build, one configuration
after the other on eight threads (about 23 and 27 minutes)::

    SIGNOFF PASS evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evp-eco: 31 passed; not applicable: rebuilt, levels, faults

Both compared their figures with runs/signoff.csv as written by r21
(record: pass).

1 ECO
-----

From the ECO's log::

    [INFO ECO-0920] Banned instances before: 150
    [INFO ECO-0936] Replaced 57 banned clock cells, 32 of them by two cells.
    [INFO ECO-0932] Removed 21 delay cells of the hold repair.
    [INFO ECO-0933] Rebuilt 0 mux4 cells from mux2 cells, each proved equal.
    [INFO ECO-0938] Clock round 4 on the extracted route: 1 cells resized.
    [INFO ECO-0942] Gave 2 macro clock pins a clock buffer.
    [INFO ECO-0937] Repair round 4 on the extracted route: 1 cells new or resized, 2 nets changed.
    [INFO ECO-0920] Banned instances after: 0
    [INFO ECO-0935] Cells added 518, removed 21, resized 158; 611 hold buffers of 2582.5 um2.

The ECO's first global route left 13 gcell edges over their adjusted
capacity by 16 tracks in all, each with free tracks; the later rounds at
most one edge by one track. Every detailed route ended with no violation.

======================  ======  =====
Banned cell             Frozen  ECO
======================  ======  =====
buf_16                       3      0
clkbuf_16                   10      0
clkinv_16                   32      0
inv_16                      41      0
clkdlybuf4s25_1              1      0
clkdlybuf4s25_2              5      0
clkdlybuf4s50_1             19      0
dlygate4sd1_1               12      0
dlygate4sd2_1                4      0
dlygate4sd3_1               23      0
dlymetal6s*, mux4_*          0      0
Total                      150      0
======================  ======  =====

``eco/check_banned.py`` found none in the ECO's netlist and DEF.

2 Figures
---------

The frozen column is sign-off of the frozen layout at the kit's rules, the
ECO column sign-off of the ECO at the scaled rules (signoff/evp_eco.toml).

.. list-table::
   :header-rows: 1
   :widths: 46 22 22

   * - Figure
     - Frozen
     - ECO
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 511, 21, 158, 41
   * - Nets rerouted
     - 
     - 1,582
   * - Placed cells
     - 38,254
     - 38,751
   * - Hold buffers, area, share of cell area (make hold-share)
     - 270, 1,183.6 um2, 0.27%
     - 611, 2,582.5 um2, 0.59%
   * - Setup, func: ss / tt / ff (ns)
     - +1.003 / +3.048 / +3.484
     - +0.269 / +2.993 / +3.459
   * - Setup, shift: ss / tt / ff (ns)
     - +1.206 / +5.392 / +7.125
     - +1.026 / +5.299 / +7.053
   * - Hold, func and shift: ss / tt / ff (ns)
     - +0.376 / +0.200 / +0.114
     - +0.433 / +0.196 / +0.112
   * - Clock latency, skew, port skew at ss (ns)
     - 3.223, 0.361, 0.203
     - 3.359, 0.455, 0.194
   * - Clock slew (ps)
     - 97.7
     - 100.9
   * - Wire capacitance at ss (pF)
     - 491.4
     - 535.4
   * - Wire length (m), vias
     - 2.766, 323,352
     - 2.769, 326,571
   * - Router violations, DRC with density, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Static IR drop, vccd1 / vssd1
     - 0.21% / 0.23%
     - 0.21% / 0.23%
   * - Current density, worst (make current-density)
     - 65.7%
     - 66.0%
   * - Power at the workload, typical (mW)
     - 128.3
     - 129.1
   * - Frozen check: ports, pins, pin order, outline, logic
     - 
     - 0 changes

The project's clock report at ss_100C_1v60, each layout at its own rules
(the frozen at the platform's rules, the ECO at the kit's RC and scaled
rules), within the bound of 0.195 ns at all three corners:

==========================  ==========  ==========
Offset from the mean (ns)   Frozen      ECO
==========================  ==========  ==========
pixel registers             0.112       0.175
readout registers           0.103       0.167
apb registers               0.003       0.007
worst macro clock pin       0.145       0.143
==========================  ==========  ==========

3 Views
-------

``make views`` built and checked both sets (11 views each).
``make port-timing`` read from them the port timing and insertion delays
that doc/integration.rst lists.
