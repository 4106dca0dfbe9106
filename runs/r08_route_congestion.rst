r08 Global route congestion after the tree
==========================================

The first global route after the clock tree overflowed by 727 tracks on 644
gcell edges, against 152 in the trial route of r05. Every edge still had
free tracks before the layer reductions of flow/route_layers.tcl, but
detailed routing was only to start with no overflow, so the cause was
traced first. The router's lines are in tools/logs/r09_route.txt.

1 Cause and fixes
-----------------

Most of the overflow (536 tracks) lay on met2 in the gap between banks 2 and
4. Its nets were almost all short and local: global placement had packed the
register file and its buffers into that 270 um gap. A soft blockage over the
gap in bank row B (flow/macro_place.tcl) sent that logic out, but the next
draw packed the window logic under table 2, and the overflow rose to 947
tracks, now on met1 and met3 across the logic band. Only those two layers
run across the band for signals, and the placer reached 1.10 of its routing
target there while it planned with the platform's capacity.

Giving the floorplan the same layer reductions as global route did not
help (1,232 tracks). Two sites of padding on each side of every cell in
global placement spread the logic over more of the band and brought the
overflow to 135 tracks. Three sites gave 130 tracks but cost 0.46 ns of setup,
and were not kept.

2 Results
---------

The table below gives the global route of each trial, functional mode with
global route wires.

==========================  =================  ============  ==============
Trial                       Overflow (tracks)  Edges over    Setup WNS (ns)
==========================  =================  ============  ==============
First route                 727                644           +1.117
Centre gap blockage         947                912           +0.526
Placer reads reductions     1,232              1,168         +1.199
Cell padding 2 sites        135                125           +1.273
Cell padding 3 sites        130                113           +0.809
==========================  =================  ============  ==============

The shared reductions and the padding of 2 sites are kept. The blockage was
taken out again, because the specification allows soft blockages only at
the mouths of the channel between the bank rows and the floorplan check
failed on it. The run of r09 has no blockage there and still reached 134
tracks, so the padding did the work.

3 Not checked
-------------

The remaining overflow (134 tracks in r09) lies against the reduced
capacity only, under table 1 at its port 0 edge and at the mouth of the gap
between banks 2 and 4 (runs/evp_grt_congestion.png). Detailed routing was
started with it and finished clean. Each trial is one placement draw, and
the draws moved the hot spot more than some of the settings did.
