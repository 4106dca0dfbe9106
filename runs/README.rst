Run records of the evp block
============================

Each run that decided something has a record here, and ``runs.csv`` holds
one line for every run. WNS and TNS are functional mode at ss_100C_1v60 at
the stage named. Up to placement the clocks are ideal and hold is taken at
the same corner. From the clock tree on the clocks are propagated and hold
is taken at ff_n40C_1v95, and routed stages are extracted (the sign-off
lines with sign-off's own extraction). Overflow is that of global route in
tracks over the adjusted capacity, after the tree from r07 on. DRC counts
the router's markers, and on sign-off lines those of the DRC deck. Area is the design area with
the macros, and utilization counts cells, taps and macros over the core.
On sign-off lines the area is sign-off's cell area (no fill, decap or tap)
plus its macro area, cut to whole um2. The sign-off lines of r27 and r30
took their area later from the release 1.3 build of r31. Its fixed layout
equals that of r30 byte for byte, and the cell area of its compact layout,
summed from the DEF as sign-off sums it, is the 460,895 um2 that r27
recorded.
Empty fields were not recorded in that run. The commit is filled in when the
run's sources are committed.

``evp_placed.png`` is the placed design of r12 by cell density, made by
``make pictures`` with flow/placement_map.py.

``evp_grt_congestion.png`` is the overflow of the r12 global route over the
macros, read before detailed routing, and ``evp_routed.png`` the routed
layout of r12 without the supply grid. Both are made by
``make route-pictures``, with flow/congestion_map.py and flow/picture.tcl.
The layout of r12 is that of commit f0240e7, whose whole sign-off run gave
SIGNOFF PASS.

``evp_compact_routed.png`` is the routed compact layout of release 1.2
(r27, commit 4649491), and ``evp_compact_grt_congestion.png`` the overflow
of its global route after the tree, made by
``make LAYOUT=compact route-pictures``.

``evp_compact_spares.png`` is the spare field of the fixed compact layout of
release 1.3 (r30, scripts of commit e821fbf) over its placed cells, with
the groups that the ABORT fix uses in red, made by ``make spares-map`` with
flow/spares_map.py.

``evp_lowpower_routed.png`` is the routed low-power revision of r37 (commit
bc020b4, the layout that the presetn fix brought), made by
``make LAYOUT=lowpower route-pictures``, and ``evp_lowpower_spares.png`` its
spare field over the placed cells, made by ``make lowpower-map``.
