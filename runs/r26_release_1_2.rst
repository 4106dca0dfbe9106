r26 Sign-off of release 1.2
===========================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the frozen layout, its ECO
and the compact layout from an empty build folder at commit 6131e33, ran
the sign-off of each configuration and the project's own checks, and built
the four view sets. It took 108 minutes and ended::

    SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evp-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL evp_compact (not signed off): 28 passed; failed: drc, electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL evp_fast (not signed off): 28 passed; failed: drc, electrical; not applicable: rebuilt, levels, faults, record
    signoff: 28 passed, 2 failed

Every project check passed, at both grades of the compact layout: floorplan,
scan shift, equivalence, hold share, banned cells, route check, clock
report and current density, and all four view sets. Release 1.2 is
therefore not signed off.

1 Failures
----------

Both compact configurations fail on the same layout items::

    fail slew/func/ss_100C_1v60: 35 pins over; worst _36659_/A 1.09 ns (at most 0.75), _36638_/COUT 1.09 ns (at most 0.75)
    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (1680.95, 803.67) in evp, (1680.95, 803.50) in evp, (1679.81, 820.00) in evp and 1 more

The other 34 slew items are macro address and mask pins, which the
configuration holds to the SDC's limit ([[timing.macro_pin]]), so the one
net that fails is _36638_/COUT to _36659_/A, a full adder of strength 1
driving 267 um. At placement the two cells stood 70 um apart. The
legalization after the port clock buffers of the global-route hook
(flow/port_clock.tcl) moved cells by up to 167 um (278 mm in all, against
72 um in all in release 1.1), and no repair followed it. The partial
blockages at the centre's corners (runs/r25_fast_grade.rst) stay in the
database through the flow, and each legalization pushes cells out of them.
The four ct.1_b markers lie among register file cells in the centre gap,
next to cells that the same legalization moved. Whether they have the same
cause was not settled.

A trial that removes the partial blockages after global placement
(not committed) kept that legalization to 13.6 um, put the two cells
79 um apart and brought the overflow after the tree to 578 tracks, but its
pixel registers lay 0.285 ns off the core_clk mean at ss_100C_1v60 against
0.174 ns, so its clock balance needs work again. On that trial,
``signoff run signoff/evp_fast.toml --only drc,electrical,slack,clocks``
passed all four groups (setup +0.280 ns on the flow's extraction, no DRC
marker), so both failures of r26 trace to the blockages kept after global
placement.

2 Figures
---------

The figures of the four configurations are listed below. The frozen and
ECO figures equal those of r24 and r24b, and their view sets equal theirs.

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
     - +1.578 / +1.619 ns
     - +0.493 / +0.534 ns
   * - Hold slack at ff
     - +0.114 ns
     - +0.101 ns
     - +0.125 ns
     - +0.125 ns
   * - Clock skew, port skew at ss
     - 0.361, 0.203 ns
     - 0.453, 0.190 ns
     - 0.401, 0.219 ns
     - 0.401, 0.219 ns
   * - DRC markers
     - 0
     - 0
     - 4 (ct.1_b)
     - 4 (ct.1_b)
   * - Static IR drop, worst rail
     - 0.23%
     - 0.23%
     - 0.23%
     - 0.25%
   * - Power at the workload (workload period)
     - 128.3 mW (9.766 ns)
     - 129.1 mW (9.766 ns)
     - 133.5 mW (9.766 ns)
     - 144.5 mW (8.681 ns)
   * - Clock report, pixel registers off the mean at ss
     - pass
     - pass
     - 0.171 ns (bound 0.195)
     - 0.171 ns (bound 0.174)
   * - Hold-buffer share
     - 0.27%
     - 0.55%
     - 0.82%
     - 0.82%
   * - Current density, worst via
     - 65.7%
     - 66.0%
     - 73.7%
     - 79.9%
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
(workload_ns 418,989 against 434,291), as DR-19 requires. The power at
115.2 MHz is 144.5 mW with 100.8 mW of macros, against about 143 mW in
the plan, and the current density 79.9% against at most about 81%.

3 Release runs
--------------

``signoff run --release`` on the build of r26 (``make signoff-release``
runs all four; here each was run on its own, the frozen one alongside the
compact part of r26, with a watch that would have paused it on low
memory, which never acted)::

    signoff run signoff/evp.toml --release       SIGNOFF PASS evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/evp_eco.toml --release   SIGNOFF PASS evp-eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs of evp_compact and evp_fast were not made, since their
full runs fail.

4 Not checked
-------------

runs/signoff.csv holds the figures of all four runs; those of evp_compact
and evp_fast come from the failing runs and are to be recorded again by
the next sign-off of the compact layout.

The cause of the ct.1_b markers is not settled. CI ran on a clean clone of
6131e33 with an empty HOME (``ci: 11 passed, 0 failed``, 14 minutes).
