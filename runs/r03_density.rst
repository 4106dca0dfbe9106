r03 Placement density and global route overflow
===============================================

The cells take only about 10% of the free rows (27,465 cells in a core sized
for the plan's 85,000), so the target density of global placement decides how
tightly the window and common-mode logic packs at the centre of the logic
band. Four densities were global-routed with the same floorplan.

1 Results
---------

The table below gives the overflow of the trial global route and the setup
slack after it, in functional mode at ss_100C_1v60.

=======  =================  ===========  ==============
Density  Overflow (tracks)  Edges over   Setup WNS (ns)
=======  =================  ===========  ==============
0.55     1,420              1,117        +0.499
0.45     298                293          +0.242
0.40     308                292          +0.486
0.30     512                460          +0.492
=======  =================  ===========  ==============

At 0.55 the window logic filled the gap between banks 2 and 4, and the
overflow lay in a horizontal band across that gap at the height of bank row
B. From 0.45 down it moved to the logic band next to table 1 and to the
mouth of that gap. The density of 0.40 was kept, since it gave the second
lowest overflow with the best slack of the lower three.

2 Not checked
-------------

Each density was placed once. The placer's seed moves these figures, and no
second draw was made.
