r04 Macro halos as row cuts
===========================

The macro halos were first soft placement blockages 10 um wide around each
macro. Hard blockages there had stopped legalization, because the tap cells
of the rows beside a macro stood inside them. The soft ones left rows under
the halos, and global placement treated them like the soft blockages at the
channel mouths.

1 Fix
-----

The tap cell step now cuts the rows 10 um around each macro
(flow/tapcell.tcl), so no cell and no tap can stand in a halo, and the only
placement blockages left are the eight soft ones at the ends of the channel
between the bank rows. The floorplan check now looks for rows inside each
halo in place of a blockage over it.

2 Results
---------

The table below compares the two floorplans at density 0.40.

==============================  ===============  ==========
Figure                          Soft blockages   Row cuts
==============================  ===============  ==========
Placed setup WNS (ns)           +1.301           +1.352
Global route setup WNS (ns)     +0.486           +0.640
Overflow (tracks)               308              152
Gcell edges over capacity       292              142
Components in the DEF           88,745           85,162
==============================  ===============  ==========

The 3,583 components fewer are the tap cells of the rows that were cut.
