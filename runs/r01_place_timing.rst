r01 Placed timing and the crossing exceptions
=============================================

The first placements of the full RTL (27,465 cells after synthesis, 7,702
registers) were timed in functional mode at ss_100C_1v60 with ideal clocks,
5% derates and 0.3 ns of setup uncertainty. Three runs decided how the
placement stage ends and how the constraints survive the scan swap.

1 Runs
------

The first run stopped after detailed placement, with no timing repair. Its
worst path lay in the window stage::

    Startpoint: u_window.line_data[1][64]$_DFF_P_
    Endpoint: u_window.peak_s1[3]$_DFF_P_
                             10.318   data arrival time
                              8.980   data required time
                             -1.338   slack (VIOLATED)

The path holds a compare chain of 19 logic cells (mostly maj3 and a221oi)
and 6 buffers in one stage. A timing repair after placement was then added to the placement
stage, and the second run ended at -0.608 ns. The repair log showed that it
had worked against a miss of 6.76 ns at ``u_regs.ack_rdata[10]``, which is
the end of a qualified crossing from pclk (tools/logs/r01_place_repair.txt).

The cause was the scan swap. A scan flop has two more pins than its plain
flop, so the swap destroys each flop and rebuilds it under its name, and the
exceptions that named the old instances went with them. The written SDC of
the floorplan held 2 of the 6 maximum delays. The swap script now reads the
flow's SDC again once every flop is swapped, and the third run kept all 6
bounds and met timing.

2 Results
---------

The table below compares the three runs at the placed stage.

===========================  ===========  ===========  ===========
Figure                       No repair    Repair, old  Repair, SDC
                                          exceptions   read again
===========================  ===========  ===========  ===========
Setup WNS (ns)               -1.338       -0.608       +0.670
Setup TNS (ns)               -9.070       -1.089       0.000
Hold WNS, ideal clocks (ns)  +0.313       +0.326       +0.305
Maximum delays in the SDC    6            2            6
===========================  ===========  ===========  ===========

3 Not checked
-------------

The window compare path still holds about 19 levels of logic in one stage.
It met after repair here but is the path to watch when the RTL grows to its
planned size.
