r25 Compact layout at 115.2 MHz
===============================

The compact derivative is sold at two grades, 102.4 MHz (9.765625 ns) and
115.2 MHz (8.680556 ns), from one layout (specification section 14). This
record covers the runs that closed that layout with the flow timed at the
faster period: the starting point, the centre congestion of the compact
floorplan, and the clock balance on the extracted route.

1 Starting point
----------------

Release 1.1's compact database was timed at 8.680556 ns by sign-off's
timing groups with signoff/evp_fast.toml (``--only timing``, its own
``--out``). Setup at ss_100C_1v60 missed by 0.160 ns on 12 of 16,057
endpoints, and hold passed (+0.086 ns). The failing endpoints fall into
the classes below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Class
     - Endpoints
     - Worst endpoint
     - Worst slack
   * - Bin comparators (window energy and bin edges)
     - 5
     - g_bin[0].compare_above[8]
     - -0.160 ns
   * - Lane wire into the common-mode group sum
     - 4
     - u_common_mode.group_sum_q[7]
     - -0.132 ns
   * - Register file thresholds into the window
     - 2
     - u_window.qualify_above_s1[3]
     - -0.070 ns
   * - Table read data into correction (macro read path)
     - 1
     - g_correct[4].difference_q[14]
     - -0.023 ns
   * - APB crossing into the register file
     - 0
     - u_regs.ack_rdata[12]
     - +0.111 ns
   * - Ports
     - 0
     -
     -

The project's clock report at the grade's bound of 0.174 ns failed twice at
ss_100C_1v60: the pixel registers lay 0.190 ns after the core_clk mean, and
bank 4's clk1 pin 0.187 ns after its registers.

2 Flow at the faster period
---------------------------

r25a rebuilt the compact layout from synthesis with EVP_CORE_PERIOD at
8.680556 ns and the tree builder's skew bound at 0.347 ns. Synthesis maps
for the shorter period and every repair works against it, so all four
classes above closed without a change to the floorplan: +0.369 ns after the
tree and +0.566 ns at global route on the flow's estimates, +0.433 ns
routed on the flow's extraction. The global route after the tree overflowed
by 1,128 tracks, and its tightest area was the top corner of bank column 1::

    [INFO GRT-9011] Tightest area (1462.8, 952.2) (1490.4, 979.8) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

3 Centre congestion
-------------------

Two cuts through the hot spot counted the nets that cross it, by the unit
of the registers they join. 249 nets cross the line y = 990 um between
x = 1,440 and 1,560 um, where the centre gap meets the band: 83 from the
register file to the window, 64 inside the window, 44 inside the register
file and 25 from the register file to the tables. 466 nets cross the line
x = 1,485 um between y = 990 and 1,160 um, 222 of them inside the window.
The cell density there was 40 to 60%, as in the rest of the centre region,
so the overflow comes from wiring that turns at the inner corner, out of
the gap (the register file, pulled down by the APB pins left of the gap)
into the band (the window's sum stage). The attempts, judged at global
route after the tree, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 16 16

   * - Run
     - Change from r25a
     - Overflow (tracks)
     - Setup, global route
   * - r25a
     - none
     - 1,128
     - +0.566 ns
   * - cv_a
     - gap down through the channel below bank row B, padding 1 site
     - 1,456
     - +0.620 ns
   * - cv_b
     - channel, 50% partial blockages 160 x 300 um at both inner corners
     - 1,056
     - +0.607 ns
   * - cv_c
     - padding 3 sites, 50% blockages 160 x 300 um
     - 1,195
     - +0.500 ns
   * - cv_e
     - bin units out of the centre region, 50% blockages
     - 5,776
     - -1.381 ns
   * - cv_f
     - channel, 45% blockages 200 x 500 um
     - 787
     - +0.347 ns
   * - cv_g
     - channel, 35% blockages 240 x 400 um (kept)
     - 771
     - +0.514 ns
   * - cv_h
     - channel, 25% blockages 300 x 500 um
     - 1,711
     - -0.421 ns
   * - cv_i
     - channel, 35% blockages 300 x 700 um
     - placement stopped
     - (GPL-0301, centre region at 105%)

The kept floorplan (CENTRE_GAP_CHANNEL, CENTRE_CORNER_DENSITY and
CENTRE_CORNER_SIZE in flow/layouts/compact.mk) brings the overflow after
the tree from 1,128 to 771 tracks, which detailed routing clears. It does
not reach the order of the released layout (65 tracks in r15): cv_i shows
that the centre region has no area left to give, since a larger screen
pushes its cells with padding above 100% of its rows, and a stronger one
(cv_h) packs them against the screens. Taking the bin units out (cv_e)
spread their 400 edge and energy nets over the band. A lower overflow needs
more area at the centre, such as a wider centre gap, which the compact
outline does not have.

4 Clock balance on the extraction
---------------------------------

The balance after detailed route (flow/clock_balance.tcl) now runs in
rounds, each from the last extraction, and moves late port registers and
late macro clock pins to an earlier tree net chosen by the extracted
arrival of that net's registers. The move is one procedure,
``::move_clock_pin`` in flow/clock_sinks.tcl, which the ECO uses too. The
runs below decided its form, each on the r25a or cv_g placement, judged by
the project's clock report at ss_100C_1v60 against 0.174 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Balance
     - Result
   * - r25a
     - rounds, moves on placement estimates, any overshoot kept
     - hold -0.014 ns on px_data to in_data: a leaf buffer of 0.245 ns
       for an offset of 0.125 ns
   * - r25a
     - a step must end within the tolerance
     - pixel registers 0.106 ns off, but 0.182 ns of clock slew at
       tt_025C_1v80 on a leaf that took 15 moved pins
   * - r25b
     - the same on cv_g, with a slew guard on estimates
     - pixel registers 0.290 ns late: rounds undid each other, since
       estimates missed the extracted delay of new leaf buffers by up to
       0.12 ns
   * - r25c
     - moves judged by extracted arrivals, early registers moved later
     - hold -0.183 ns: a later capture clock on in_data
   * - r25d
     - late registers only
     - pixel registers 0.174 ns early (fail by less than 1 ps)
   * - r25f to r25k
     - early registers moved within the slack at their input, leaf moves,
       two moved pins a net a round, 80 um reach
     - 0.174 to 0.269 ns: no tree net within reach fits the 0.12 to
       0.13 ns of room, and one clock buffer is slower than that
   * - r25l
     - a branch is delayed only beyond 0.16 ns
     - pixel registers 0.124 ns off, but two macro pins 0.225 and
       0.277 ns late
   * - r25m
     - late macro pins may end within 0.12 ns
     - one macro pin 0.226 ns late
   * - r25n, r25o
     - late macro pins fall back to placement estimates, or join nets of
       any load count
     - table 3's clk1 0.225 ns late, and in r25o the pixel registers
       0.434 ns off
   * - r25p
     - r25d with the early moves of r25h (commit 04bd956)
     - pixel registers 0.174 ns early, fail by less than 1 ps
   * - r25q
     - each buffer aimed half the tolerance short of its offset (kept,
       commit 767df1d)
     - pass: pixel registers 0.171 ns off, every macro pin within bound

The branch step of the first balance delays 1,062 registers of the left
half, which raises the mean of the 7,626 registers by about 0.02 ns and
leaves the earliest pixel registers at the edge of the bound. The pixel
registers on the leaves near the top-left pins cannot move later: their
hold slack allows 0.12 to 0.13 ns, no tree net within reach lies in that
window, and one clock buffer adds more. Skipping the branch step (r25l)
brings them to 0.124 ns, but leaves the macro pins of bank 5 and table 3
late against their registers in that branch. Aiming each buffer short
(r25q) took that branch from clkbuf_4 (0.142 ns) to clkbuf_8 (0.128 ns) and
the pixel registers inside the bound by 3 ps, which is the margin that this
layout keeps at 115.2 MHz. The routed setup and hold on the flow's
extraction were +0.433 and +0.088 ns.

5 Figures
---------

The figures of the kept layout against release 1.1's are listed below, from
the flow (overflow, routed slack on the flow's extraction) and from the
sign-off of r26 (runs/r26_release_1_2.rst) at 8.680556 ns.

==============================================  =================  =================
Figure                                          Release 1.1        r25q / r26
==============================================  =================  =================
Setup at ss, 8.680556 ns, sign-off              -0.160 ns          +0.493 ns
Hold at ff, sign-off                            +0.086 ns          +0.125 ns
Overflow after the tree                         996                771
Pixel registers off the mean, ss (bound 0.174)  0.190 ns           0.171 ns
Worst macro clock pin off its registers, ss     0.187 ns           within 0.174 ns
Power at the grade's workload                                      144.5 mW
==============================================  =================  =================

Sign-off of r26 fails on one long net and four DRC markers, which come
after these runs; r26 gives the cause.

6 Not checked
-------------

Each floorplan rests on one placement draw. The overflow figures are those
of the flow's global route after the tree, not of sign-off.
