r02 Capture registers at the read data pins
===========================================

The read data pins of the macros (dout0 and dout1) allow 27.56 fF, which is
about 100 um of met3 at the slow corner's maximum RC, so each capture
register must stand within 100 um of route of its pin. The floorplan check
measures the Manhattan distance from the pin to each load.

1 Cause and fix
---------------

Global placement left 6 read data pins with a load 101 to 118 um away, on
the dout1 edges of banks 5 and 7 and of table 1. The check reported::

    read data pins: longest reach 117.8 um
    FAIL: 6 read data pins lie over 100.0 um from their loads, such as
          ['g_bank[5].u_bank.u_sram.u_sram/dout1[24]', ...]

A script after global placement (flow/capture_place.tcl) now moves every
load of a read data pin that lies more than 60 um away to a spot 14 um
outside the macro edge in front of its pin, and detailed placement
legalizes it. It moved 81 loads in that run.

2 Results
---------

The table below gives the figures before and after the script.

=============================  ======  =====
Figure                         Before  After
=============================  ======  =====
Longest pin to load (um)       117.8   72.0
Read data pins over 100 um     6       0
Placed setup WNS (ns)          +0.670  +1.257
=============================  ======  =====

The change of slack lies within the spread of the placer from run to run and
is not credited to the move.

3 Not checked
-------------

The distance is a placement estimate. The routed length and the extracted
load of each read data net are judged only at sign-off.
