r034: placement density and the placement repair's buffers
===========================================================

Scratch layouts on r031's floorplan, each from placement to the final database, at d9e81c9 with
the changes of each row, in clones of their own at 4 to 6 threads; then the committed flow at
9f85424, ``make THREADS=8 final gds views`` from an empty build folder.

Cause. Setup repair at placement works against a placement that misses by up to 0.9 ns at SS
before repair, and strings about 2,600 buffers and 5,700 inverters (``rebuffer*``) along the long
paths. The repair behind the tree then meets timing with the tree's real arrivals. In runs where it
happened to buffer those paths anew (its buffering pass took out 1,269 to 1,483 buffers) the
placement's wire fell by about 12%; where it only sized cells, the placement's wire stayed at about
1,000,000 um and the router's at 1.08 to 1.12 million um. Timing-driven and routability-driven
global placement did not change this.

Fix. The clock tree stage takes out the placement repair's buffers, and each pair of its inverters
whose second inverters feed only other logic (the loads of the second inverters go back onto the
first one's input net; pairs in front of a clock gate's enable stay), before the repair behind the
tree. The placement density goes from 0.60 to 0.72: at 0.60 the placer spread each unit's cells
out to the density of its region (52 to 62% for the subchannels, 17% for the shared units).

=============================================== ================ ============= ==========
layout                                          router wire      setup at SS   power
=============================================== ================ ============= ==========
r031: density 0.60                              995,120 um       +21.0 ps      197.15 mW
0.66                                            1,119,196 um     +22.1 ps
0.70                                            961,877 um       +31.5 ps      195.97 mW
0.72                                            1,084,558 um     +17.0 ps
0.75                                            stopped at global route, 1,289,567 um
0.75, routability-driven                        stopped at global route, 1,288,141 um
0.80                                            1,047,889 um     +25.3 ps
0.66, placement buffers taken out               959,701 um       +32.8 ps
0.70, placement buffers taken out               1,012,613 um     +34.1 ps
0.72, placement buffers taken out               942,411 um       +35.4 ps      196.23 mW
0.72, no buffering in placement repair,         954,408 um       +22.5 ps
buffers taken out
0.72, buffers and inverter pairs taken out      942,140 um       +26.8 ps      195.88 mW
the same, hold margins 3 and 2 ps in place      940,726 um       +34.8 ps      196.10 mW
of 5 and 3
9f85424, committed flow, 8 threads              942,140 um       +26.8 ps      195.88 mW
=============================================== ================ ============= ==========

Power is from ``signoff run signoff/potto_mfi.toml --only power,goals`` on each layout's GDS
(about 14 minutes each); the global route of the 0.75 rows was about a third over the others, so
they were not routed. The committed flow at 8 threads gave the same placement DEF as the 5-thread
scratch run and the same wire to the micron as the 4-thread one.

The committed layout (9f85424), from the flow's own reports:

========================================= ============== ==============
figure                                    r031           9f85424
========================================= ============== ==============
func setup WNS at SS, TT, FF              +21.0, +154.3, +26.8, +151.2,
                                          +192.9 ps      +202.6 ps
func hold WNS at SS, TT, FF               +21.8, +12.4,  +20.9, +12.0,
                                          +5.3 ps        +6.0 ps
shift hold WNS at SS, TT, FF              +8.6, +3.9,    +7.2, +5.1,
                                          +6.4 ps        +6.0 ps
router wire length                        995,120 um     942,140 um
router violations                         0              0
clk_core insertion, skew at SS            336.2, 23.3 ps 314.5, 30.7 ps
clk_phy insertion, skew at SS             305.3, 8.1 ps  281.3, 14.7 ps
crossing offset at SS                     121.6 to       120.6 to
                                          153.0 ps       152.4 ps
hold and delay cells                      298.60 um2     297.11 um2
========================================= ============== ==============

The wire goal (under release 1.1's 943,555 um) is met by 1,415 um, 0.15%. The outcome of a
layout still turns on the repair: with the same fix, densities of 0.66, 0.70 and 0.72 gave 942,140
to 1,012,613 um, so a later change of the netlist or the floorplan may land on either side of the
goal. The power goal (at most 195.39 mW) is still missed by 0.49 mW: the cells' share is 48.8 mW,
of which the clock tree's leaf buffers take 10.3 mW, the repair's inverters and buffers 2.8 mW
and the hold cells 1.6 mW. Lower hold margins gave fewer hold cells (291.77 um2) but a layout of
more power. Nothing beyond the flow's own reports and the power check was run on these layouts.
