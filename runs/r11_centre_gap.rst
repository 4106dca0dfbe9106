r11 Band overflow, npc padding and the wider centre gap
=======================================================

The first layout of the fixed outline (r10) overflowed global route by
1,522 tracks and left three npc.2 markers. This record gives the fixes of
both, each judged at global route or by the sign-off groups named.

1 npc.2 and the early macro clock pin
-------------------------------------

With and2_0 padded like conb_1 (flow/tie_padding.tcl, commit cef69b1), the
tree step left clk1 of bank 6 0.215 ns ahead of its 22 registers, with no
later tree net within its reach, and the clock report failed it after
routing::

    FAIL: g_bank\[6\].u_bank.u_sram.u_sram/clk1 lies -0.231 ns off its registers (at most 0.195)

The tree hook now tries six clock buffers and delay cells in front of such
a pin and keeps the closest (clkbuf_1, 3.743 ns against 3.758 ns), commit
3c92133. On that layout the sign-off groups were run apart, because the GDS
of the first run was stale (``make ci-route`` did not yet merge it)::

    signoff run signoff/evp.toml -j 7 --out build/signoff_r11
    SIGNOFF FAIL evp (not signed off): 28 passed; failed: drc, lvs  (GDS of r10)
    make gds; signoff run signoff/evp.toml -j 7 --only drc,lvs --out build/signoff_r11_drc
    PASS  lvs          11 of 11 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1252 s

That layout gave +0.957 ns of setup and +0.103 ns of hold at sign-off. Its
npc.2 markers are gone. Since then ``make ci-route`` merges the GDS too.

2 Cause of the overflow
-----------------------

The nets on the overflowed gcells (x 1,400 to 1,650 um, across the whole
logic band) were followed to the registers that they connect. The datapath
was folded across the band. Common mode stood at the centre, the window
(about 129,000 um2 of cells, 2,282 registers) was pushed left to x 312 to
1,150 um, and the correction lanes right, away from their tables (lane 0 at
x 2,281 um under table 1). The buses from common mode to the window (128
bits) and from the window to binning (128 bits and about 560 comparator
nets) therefore crossed the band twice. In the hot spot the window-to-binning
nets took about 2,700 of 10,521 net-gcells, the register file about 1,800
and the table read buses about 1,200. A second placement seed mirrored the
pattern, so the fold is not one draw.

3 Fixes
-------

The port 0 gaps were cut from 213.2 to 80 um and the core sides from 72 to
60 um, so that the centre gap grows from 213.2 to 503.6 um and takes the
window and common mode together (flow/macro_place.tcl). At a placement
density of 0.40 the window still spread into the band, so the density was
raised to 0.60 (flow/place.mk). The table below gives the trials, with the
overflow of global route after the tree over the adjusted capacity and the
slack of that stage (seeds 1, 2 and 3 where three are given).

=================================  ======================  ===================
Trial                              Overflow (tracks)       Setup (ns)
=================================  ======================  ===================
r10 layout                         1,522                   +0.52
Seed 2                             1,137                   +0.63
Density 0.55                       3,041                   +1.06
Density 0.30                       1,584                   +0.78
Port 0 gaps 120 um, density 0.40   1,561                   +0.74
Port 0 gaps 120 um, density 0.60   627 / 454 / 1,030       +0.79 / +0.48 / +0.60
Port 0 gaps 100 um, density 0.60   344 / 271 / 218         +0.66 / +0.96 / +0.73
Port 0 gaps 80 um, density 0.40    280 / 32 / 946          +1.35 / +0.63 / +0.43
Port 0 gaps 80 um, density 0.60    146 / 138 / 182         +0.96 / +0.92 / +0.85
Port 0 gaps 60 um, density 0.60    77 / 94 / 43            +0.74 / +0.72 / +1.04
=================================  ======================  ===================

Gaps of 60 um stand on the spacing limit of the specification and 70 um
cost about 0.25 ns, so 80 um was kept. A routability target of 0.8 in
global placement cut the overflow a little more but gave +0.68 ns at the
route check, and three sites of cell padding did not help. Wire after the
tree fell from 4.25 to 3.41 m. The route check of the kept setting gave
+0.956 ns of setup and +0.091 ns of hold without the two fixes of section 1.

4 Not checked
-------------

The remaining overflow, about one track an edge, lies mostly vertical
around the top of the centre gap and at the height of channel C1. Each
setting rests on one to three placement draws. The correction lanes and
binning are still not placed under their tables and in the port 0 gaps
(specification section 8.3), since no placement region holds them.
