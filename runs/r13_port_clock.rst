r13 Pixel register clock offset
===============================

The clock report of r12 left the pixel input registers 0.206 ns ahead of
the core_clk mean at ss_100C_1v60, against its bound of 2% of the period
(0.195 ns). This record gives the cause and the fix, made at commit b1f760c
and judged on the routed layout of a full flow run from the r12 placement.

1 Cause
-------

The early registers are ``u_pixel_in.in_data[14..27]`` on three leaf nets
at x 540 to 630 um along the top edge (``clknet_leaf_179..181_core_clk``).
The same registers and clock path were read three ways at ss::

    placement estimate (tree stage)    in_data[14] 3.178 ns, mean 3.206 ns, -0.028 ns
    global-route estimate              in_data[14] 3.050 ns, mean 3.243 ns, -0.193 ns
    extracted (final)                  in_data[14] 2.856 ns, mean 3.063 ns, -0.206 ns

The path to these registers has 13 stages with long wires, and every stage
is 10 to 30 ps faster extracted than estimated. The placement estimate
takes every clock wire for met3, while the routed clock wires lie on met1
(36 mm), met2 (37 mm), met3 (43 mm) and met4 (30 mm), about 20% less
capacitance per micron. The tree builder and the tree hook therefore saw
these branches balanced. The global routes see the offset within 15 ps.

2 Fix
-----

A hook after global route (flow/port_clock.tcl, before the antenna repair)
reads the arrivals on the global routes. Each leaf net whose port
registers come more than 0.08 ns ahead of the mean gets one clock buffer
in front of them, the one of clkbuf_1, 2, 4 and 8 that brings them closest
to the mean, and timing is repaired again. Only allowed cells are used, so
the later kit update bans none of them. From the hook's log::

    [INFO FLW-0972]   3 port registers on clknet_leaf_181_core_clk at  3.203 ns against  3.405 ns, clkbuf_8 to  3.456 ns
    [INFO FLW-0972]   7 port registers on clknet_leaf_179_core_clk at  3.212 ns against  3.405 ns, clkbuf_8 to  3.444 ns
    [WARNING FLW-0971]   4 port registers on clknet_leaf_193_core_clk at  3.286 ns against  3.405 ns, kept: no buffer is closer
    [INFO FLW-0973] Gave 4 leaf nets of port registers a clock buffer.

Nets whose registers are less than one buffer's delay early are kept.

3 Results
---------

The table below compares r12 with the run of the fix (make gds,
make clock-report, make route-check, make hold-share, 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - r12
     - r13
   * - Pixel registers off the core_clk mean, ss (ns)
     - 0.206
     - 0.128
   * - Pixel registers off the mean, tt / ff (ns)
     - not kept
     - 0.087 / 0.078
   * - Readout registers off the mean, ss (ns)
     - 0.047
     - 0.047
   * - Setup, func, route check (ns)
     - +0.660
     - +0.803
   * - Hold, func, route check (ns)
     - +0.135
     - +0.134
   * - Hold buffers at global route
     - 174
     - 198
   * - Hold share (%)
     - 0.49
     - 0.51

The row clock-port-pixel left signoff/pending. No sign-off run was made on
this layout alone; the closure run that follows includes the fix.
