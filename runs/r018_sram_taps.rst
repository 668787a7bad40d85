r018: SRAM taps from any shared net
===================================

``make THREADS=8 final gds views`` at b63e2bd, from an empty build folder in a fresh clone. This
is the database that the release run r019 builds again and signs off.

Cause. In r017 the tree stage and extraction agreed, and two sc0 ways kept 2.0 and 5.2 ps of
lead: the tap procedure took the best of the nets within 60 um of the clock pin even when that
net missed the lead by far.

Fix. Where the best net within reach misses the lead by more than the 6 ps balance tolerance,
every net that the SRAM's registers share is tried as well, and the nearer tap stays. The two
sc0 ways now hang from other nets and lead by 27.9 and 30.1 ps.

SRAM clock leads (the SRAM clock ahead of the mean of its wrapper registers), extracted:

======== ================ ================ ================ =========================
corner   r013             r017             r018             planned
======== ================ ================ ================ =========================
SS       4.3 to 70.9      2.0 to 35.1      14.8 to 35.5     30, within 20
TT       see r013         see r017         0.4 to 30.5      shrinks with the corner
FF       see r013         see r017         -8.5 to 28.0     shrinks with the corner
======== ================ ================ ================ =========================

Tree stage against extracted at SS in r018:

=============================== ====================== ======================
figure                          tree stage             extracted
=============================== ====================== ======================
clk_core insertion, mean, skew  313.5, 281.4, 15.3     294.6, 262.5, 17.8
clk_core quadrant means         279.4 to 283.0         262.3 to 263.7
clk_core quadrant skews         11.0 to 14.9           9.4 to 17.8
clk_phy insertion, mean, skew   289.7, 264.2, 9.1      270.2, 245.6, 10.1
SRAM clock leads                13.6 to 33.8           14.8 to 35.5
=============================== ====================== ======================

The lead is tree delay, so it shrinks at the faster corners, where the cells speed up and the
long tap wires do not. Setup and hold into and out of every SRAM are met at SS, TT and FF in both
modes.

Other figures: func setup WNS +16.8, +85.5 and +116.7 ps at SS, TT and FF. Hold WNS +18.6,
+11.2 and +5.8 ps in func, and +5.9, +11.2 and +6.3 ps in shift. Crossing offset 134.5 to
158.3 ps at SS, no router violation, hold cells 274.79 um2 (1.84% of 14,941.69 um2), SLVT
12.12% of cells, 672 spare cells (0.50%).

The README picture of r013 showed the routed wires, which hid the floorplan. It is now drawn
by ``make floorplan_picture`` from the routed DEF of r018, with the wires hidden, the macros
named, the cells coloured by subchannel and unit, the pins by edge and the clock trunks in red
(``layout.png``, 699 x 757 pixels, 138 kB). It shows the subchannels placed apart but outside
the regions that the floorplan drew for them; the specification's section Outline and regions
now says so. The wire picture of r018 stays below.

.. image:: route_r018.png
