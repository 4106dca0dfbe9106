r40 presetn clear: a request in the synchronizer's first flop after presetn
=========================================================================

The request fix of r39 returns the core's synchronized request to pclk, and
evp_apb takes up an access for the core only while that request is low. It
missed the case in which core_clk stops one core_clk edge after req rises.
The request then sits in the first flop of ``u_regs.u_req_sync``, the
synchronized request and req_seen are low, and after presetn the pclk side
takes the next access B up while core_clk is still stopped. When core_clk
runs again, the first flop's 1 reaches the second for one cycle, the core
applies an access with the holding registers as they stand, and its
one-cycle ack can complete B. A table read B then returned A's 0x00001111,
and a START B was performed and answered with pslverr. The case is in the
low-power revision at both grades and in the frozen die with its presetn
ECO.

1 Fix
-----

``eco/presetn_clear.patch`` applies after ``eco/presetn_request.patch``. A
fourth evp_reset_sync, ``u_pclk_reset_core``, brings presetn to core_clk,
and the request synchronizer becomes ``evp_sync_clear``, whose second flop
takes ``meta && clear_n``. presetn's assertion lowers clear_n at once, so a
request still in the first flop is dropped with or without core_clk, and
clear_n rises two core_clk edges after presetn, when the first flop holds
the present req. A request that the core had synchronized stays and is
performed with its own words, as the r39 fix requires. ``rtl/`` stays
frozen.

The first version cleared the first flop through its reset pin. It passed
the bench, but its ECO could not be routed (section 3), and it put a gate
on a reset pin. The gate on the data input has no reset logic and the same
outcome at the ports.

2 Test
------

``tests/presetn`` gained the request-stopped case (4,510 points). A is a
register or table read or write, and core_clk stops after each core_clk
edge from A's take-up edge up to the ack (stops 1 to 3 for a register A, 1
to 8 for a table A). presetn falls 41 or 121 ns after the take-up, before
the pclk side could complete A. B is a register or table read or write or
a START, set up in one of the first nine pclk cycles after the release, and
core_clk starts again with its first edge from 80 ns before B's take-up
edge to 20 ns after it, in steps of 2.5 ns. The bench checks B's pslverr
and prdata, the word or register that B addressed, A's word by the seen
rule of interface section 10.1, STATUS after the START, and that A gets no
pready. ``make presetn-test`` now also builds the RTL with the first two
presetn patches (request-only). The failing points of each design are
listed below (10,950 points in all).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Design
     - clock-stopped
     - table-stopped
     - request-stopped
     - both-resets
     - core-first
   * - Mended RTL of both dies
     - 0 of 80
     - 0 of 3,960
     - 0 of 4,510
     - 0 of 1,200
     - 0 of 1,200
   * - Request-only RTL (r39's design)
     - 0
     - 0
     - 310
     - 0
     - 0
   * - Fix-only RTL
     - 0
     - 1,980
     - 904
     - 0
     - 0
   * - Released RTL
     - 80
     - 2,620
     - 1,805
     - 640
     - 0

Every failing point of the request-only RTL has a stop of 1. A write A is
performed although the core had not seen it, at restarts from -80 to
-10 ns (290 points). After a register read A, a table B gets A's answer at
-57.5 to -50 ns (8 points). A START B gets pslverr while STATUS reads 0x3,
at -7.5 to -2.5 ns (12 points). Some lines from its log:

.. code-block:: text

   point request-stopped A=register-read stop=1 B=table-read k=3 restart=-55.0 waits=3 FAIL: B read 00001111, expected 22222222
   point request-stopped A=table-write stop=1 B=start k=5 restart=-5.0 waits=3 A=kept FAIL: B got pslverr

``make presetn-gates`` passed on the patched synthesis and both ECO
netlists of the frozen die and on the revision's synthesis and routed
netlist (0 of 10,950 points failing on each).

3 ECO of the frozen die
-----------------------

``eco/presetn_eco.tcl`` places five more cells in each stage, fourteen in
all: a tie and the two flops of ``u_pclk_reset_core`` beside the core
reset's synchronizer, on its core_clk leaf and presetn net, a mux2_4 for
the test-mode bypass, and an and2 beside ``u_regs.u_req_sync.q`` in front
of its D input. The first flop's net keeps only the scan input and is
routed again whole. The mux2_4 drives the 320 um between the two.

The first version moved the first flop's reset pin to an and2 of the core
reset and presetn's synchronizer. The pruned branch of the core reset net
left a met1 trunk across that pin, and each of three attempts ended on the
same short:

.. code-block:: text

   violation type: Short
       srcs: net:net10074 net:presetn_fix_request_reset
       bbox = (1612.8800, 479.8400) - (1613.0200, 479.9800) on Layer met1

The final version routed in four clean rounds on both databases. Before
its eco stage, make rebuilt the kit-update ECO's database, whose inputs
the new checkout had dated after it. The rebuild gave the cell counts of
``doc/eco.rst`` (492 added, 24 removed, 155 resized). ``make
presetn-checks`` gave ``presetn checks: 12 passed, 0 failed``.

4 Low-power layout
------------------

The revision was laid out again from synthesis. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Result
   * - First patch version, settings of r39
     - spare stage failed: the tie net of spare group 65 shorted a signal
       net on met2 in each of three sowings
   * - Final patch, settings of r39
     - stopped after 25 minutes in the clock balance of detailed route.
       Trial buffers in front of kept port clock buffers were refused by
       remove_buffers (RSZ-0097), stayed in the tree, and the descent of
       ROUTED_CLOCK_DESCEND judged them as new branches
   * - Trial loads moved back by hand
     - stopped at once (ODB-0370 on the dont_touch port_clock19951), which
       showed the cause
   * - Kept loads freed for the removal, as for the insertion
     - layout and spare stage clean; clock report passes at 102.4 MHz and
       fails at 115.2 MHz: g_bank[5] clk0 +0.178 ns, g_bank[6] clk0
       -0.184 ns (bound 0.174 ns)
   * - Early macro pins buffered in every round, late ones searched within
       600 um
     - g_bank[6] clk0 mended (clkbuf_2 for 0.186 ns in round 2); g_bank[5]
       clk0 +0.178 ns, no earlier tree net within 600 um
   * - Leaves that drive only registers of a late macro pin sized down
       (search back at 300 um)
     - passes at both grades: g_bank[5] clk0 +0.166 ns, g_bank[6] clk0
       +0.030 ns, pixel registers 0.159 ns off the mean at ss

g_bank[5] clk0 arrived with the other banks' pins (4.264 ns), but its 44
registers lay 0.09 ns before the clock mean on small leaves of two to five
registers, 0.10 to 0.20 ns early, where even a clkbuf_1 adds too much. Five
of those leaves went from their tree buffer to a clkbuf_4 for +0.017 to
+0.038 ns each. The options are ROUTED_CLOCK_MACRO_ROUNDS and
ROUTED_CLOCK_MACRO_LEAVES in ``flow/clock_balance.tcl``, set only by
``flow/layouts/lowpower.mk``. The spare stage routed in one clean round, and
global route after the tree overflowed by 992 tracks (r39: 860).
``make lowpower-checks`` gave ``lowpower checks: 6 passed, 0 failed``.

5 Sign-off
----------

The runs below were made on the development build, one at a time, with
the layouts above (ECO script at commit c47f8a0, layout settings at commit
3cb7a9f). Each --release run includes the record check against the
figures renewed just before it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``signoff run signoff/evp_presetn.toml --record``
     - ``SIGNOFF PASS evp_presetn: 30 passed``
   * - ``signoff run signoff/evp_presetn.toml --release``
     - ``SIGNOFF PASS evp_presetn: 31 passed``, record 17 of 17
   * - ``signoff run signoff/evp_eco_presetn.toml --record --only
       size,placement,routing,power,slack,sdc,exceptions,constrained``,
       then ``--release``
     - ``SIGNOFF PASS evp-eco-presetn: 31 passed``
   * - The same for ``signoff/evp_compact_lp.toml``
     - ``SIGNOFF PASS evp_compact_lp: 31 passed``
   * - The same for ``signoff/evp_fast_lp.toml``
     - ``SIGNOFF PASS evp_fast_lp: 31 passed``
   * - ``make presetn-checks``
     - ``presetn checks: 12 passed, 0 failed``
   * - ``make signoff-lowpower`` (checks and benches of the revision)
     - ``lowpower parts: 9 passed, 0 failed``
   * - ``make LAYOUT=lowpower lowpower-grade-checks`` after each grade's
       release run
     - ``lowpower checks at compact: 4 passed, 0 failed`` (current density
       34.0%); ``lowpower checks at fast: 4 passed, 0 failed`` (35.2%)
   * - ``make LAYOUT=lowpower acquisition-power-grade`` at each grade
     - 142.7 and 156.5 mW over 4,096 cycles, workload 0.3% under sign-off's
   * - ``make views-frozen_presetn views-eco_presetn views-compact_lp
       views-fast_lp``
     - four sets written and checked
   * - ``signoff run signoff/evp.toml --release`` after the runs above
     - ``SIGNOFF PASS evp: 30 passed``, record 17 of 17
   * - ``signoff run signoff/evp_eco.toml --release``
     - ``SIGNOFF PASS evp-eco: 31 passed``
   * - CI dry run on a clean clone of 3cb7a9f (CI=true, empty HOME)
     - ``ci: 16 passed, 0 failed``, 38 minutes beside the sign-off runs

The figures are listed below against those of r39.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - evp_presetn
     - evp_eco_presetn
     - evp_compact_lp
     - evp_fast_lp
   * - Setup slack at ss, func / shift
     - +1.003 / +1.206 ns (same)
     - +0.733 / +1.013 ns (same)
     - +1.170 / +1.748 ns (+1.456 / +1.656)
     - +0.085 / +0.663 ns (+0.371 / +0.571)
   * - Hold slack at ff
     - +0.114 ns (same)
     - +0.101 ns (same)
     - +0.076 ns (+0.063)
     - +0.076 ns (+0.063)
   * - Clock skew, port skew at ss
     - 0.361, 0.203 ns (same)
     - 0.453, 0.191 ns (0.453, 0.190)
     - 0.536, 0.246 ns (0.698, 0.203)
     - 0.536, 0.246 ns (0.698, 0.203)
   * - Power at the workload
     - 128.3 mW (same)
     - 129.1 mW (same)
     - 72.7 mW (72.9)
     - 75.9 mW (76.1)
   * - Synthesized cells
     - 27,461 (27,430)
     - 27,461 (27,430)
     - 28,274 (28,025)
     - 28,274 (28,025)
   * - Cells added by the ECO, nets rerouted
     - 14, 24 (9, 16)
     - 14, 24 (9, 16)
     - not an ECO
     - not an ECO

The fast grade's setup slack falls to +0.085 ns, on the port-budget path
from ro_ready to u_readout.open at ss, and the compact grade's worst setup
path is the same one. The hold slack of both grades, +0.076 ns, is on
u_pixel_in.px_data[13] to u_tables.g_table[0].data_line[1][13]. The
layout's core_clk insertion delay at ss is 4.216 ns in the views (r39:
4.009 ns). What moved the port path was not traced.

6 Not run
---------

* ``make signoff`` on a clean clone was not run with this change, so no
  one run has rebuilt and judged every part from committed files. The
  release bars of evp_compact_fix and evp_fast_fix were not run again,
  and release 1.5 is not released.
* The figures of evp_eco_presetn, evp_compact_lp and evp_fast_lp were
  renewed by runs of the changed checks only. Each release run then held
  the final layout within 2% of them.
* The six flops of the frozen die's ECO stay outside the scan chains.
* The request-stopped case runs at one core_clk phase and does not check
  how soon B completes. Metastability of the request flop when presetn
  falls near a core_clk edge is reasoned in the specification, section 6.4,
  and not simulated.
* The two new clock balance options were tried on this one layout of the
  revision. g_bank[5] clk0 lies 0.166 ns after its registers at ss, 8 ps
  inside the fast grade's bound.
