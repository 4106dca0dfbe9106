Run records of the evp block
============================

Each run that decided something has a record here, and ``runs.csv`` holds
one line for every run. WNS, TNS and hold are functional mode at
ss_100C_1v60 with ideal clocks, at the stage named, and overflow is that of
the trial global route in tracks. Area is the placed area with the macros,
and utilization counts cells, taps and macros over the core. Empty fields
were not recorded in that run, and no run has reached detailed routing, so
the DRC count is empty throughout. The commit is filled in when the run's
sources are committed.

``evp_placed.png`` is the placed design of r05 by cell density, made by
``make pictures`` with flow/placement_map.py.
