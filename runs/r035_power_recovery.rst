r035: power recovery in the ECO stage
=====================================

``make THREADS=4 final gds views`` at 992d24a in the committed build folder, from the clock tree
stage on (the ECO settings are read by every back-end stage), then ``signoff run
signoff/potto_mfi.toml --only power,goals`` on the GDS. This is the database that the sign-off
run r036 signs off.

.. image:: layout_release_1.2.png

Release 1.1's layout, drawn the same way from its ECO database:

.. image:: layout_release_1.1.png

Cause. r034's layout met the wire goal and missed the power goal by 0.49 mW (195.88 against
195.39 mW). The SRAMs take 147.11 mW and are the same in every layout; the cells take 48.8 mW.
The per-instance report of the power check gave the shares of the cells (workload power, mW):

================================== ======== ============= ==============
cells                              count    r034 (9f85424) r035 (992d24a)
================================== ======== ============= ==============
registers and latches              21,957   24.08         23.98
clock leaf buffers (by name)       1,462    10.29         9.59
clock buffers above the leaves     280      3.01          2.99
SRAM clock taps                    18       0.58          0.56
clock gates                        208      0.37          0.37
other logic                        56,336   5.67          5.58
repair inverters and buffers       7,853    2.82          2.73
hold and delay cells               4,568    1.63          1.63
port buffers                       145      0.33          0.33
================================== ======== ============= ==============

The clock leaves switch on every edge, and placement repair had taken LVT and SLVT cells for
paths that missed by up to 0.9 ns before the tree, most of which have room once routed. Both can
change threshold without a change of footprint, so placement and wires stand.

Estimates first. The placement tool's power report, given the activity of r034's power check and
the threshold swaps of a list, priced each option on r034's database (it gave r034's cells
123.88 mW, as the check did):

========================================================== ==============
change on r034's database                                  workload power
========================================================== ==============
every LVT and SLVT logic cell to RVT, timing ignored       -0.66 mW
LVT and SLVT cells to RVT that keep 30 ps of setup slack   -0.26 mW
every register in x2 to x4 drive to x1, timing ignored     -0.17 mW
clock leaf buffers from SLVT to LVT                        -0.86 mW
clock leaf buffers from SLVT to RVT                        -1.14 mW
clock leaf buffers one drive smaller                       -1.35 mW
========================================================== ==============

Fix. The ECO stage, after the routed database is extracted, puts the clock tree's last level, the
buffers that drive only register, latch and SRAM clock pins (1,405 of them), in LVT; each is a
few picoseconds slower, all alike, so the crossing offsets and the skew barely move. After the
repair rounds, LVT and SLVT cells that are not in the clock network or spare go back to RVT in
bands of falling setup slack at SS, from 300 ps down to 30 ps; after each band, the band's cells
that left a path under 30 ps go back to their own threshold. LVT was taken rather than RVT because it adds
less delay to the leaves, and the leaves' delay comes off the setup of the clock-gate enables,
whose gates stand above the leaves. Of the 1,462 buffers that the tree builder names as leaves,
1,381 went to LVT and 81 that drive a clock gate or another buffer kept SLVT; the 18 SRAM clock
taps and 6 other last-level buffers make up the 1,405.

========================================= ============== ============== ==============
figure                                    r034           threshold      r035, with the
                                          (9f85424)      recovery only  leaves in LVT
========================================= ============== ============== ==============
workload power (sign-off's power check)   195.88 mW      195.63 mW      194.87 mW
cells moved to RVT                        0              9,917          9,783
func setup WNS at SS, TT, FF              +26.8, +151.2, +26.5, +131.6, +22.2, +137.1,
                                          +202.6 ps      +187.2 ps      +193.1 ps
func hold WNS at SS, TT, FF               +20.9, +12.0,  +20.9, +12.0,  +20.2, +11.5,
                                          +6.0 ps        +5.9 ps        +5.7 ps
shift hold WNS at SS, TT, FF              +7.2, +5.1,    +7.2, +5.1,    +5.1, +8.0,
                                          +6.0 ps        +5.9 ps        +6.3 ps
router wire length                        942,140 um     942,140 um     942,140 um
clk_core insertion, skew at SS            314.5, 30.7 ps 314.5, 30.7 ps 318.5, 28.5 ps
clk_phy insertion, skew at SS             281.3, 14.7 ps 281.3, 14.7 ps 286.2, 14.8 ps
crossing offset at SS                     120.6 to       the same       117.5 to
                                          152.4 ps                      152.3 ps
hold and delay cells                      297.11 um2     297.11 um2     297.11 um2
========================================= ============== ============== ==============

The power check's estimates held to 0.01 mW for the threshold recovery (195.63 mW predicted and
measured). The worst setup path of r035 ends at the enable of sc1's overlay write-back clock gate
(+22.2 ps), which the slower leaves of its launching registers move closer. The ECO's first round
buffered the three reset inputs and rerouted 8 nets; the wire is the same to the micron.

Placement against the regions and the data flow, from ``make placement_report`` on this
database, beside r031's figures (the floorplan is the same; r034's placement density and repair
are new). Every subchannel unit has 97.5 to 100% of its cells inside its region, but sc0's
overlay with 83.3% (73.8% in r031). Three sc1 units (its command pipe, cell table and DIMM
port registers) have their centre outside the L while 98.2 to 100% of their cells are inside it.

===================================== =========== =========
from, to                              r031        r035
===================================== =========== =========
sc1 range match, tracker              67.7 um     55.3 um
sc1 host ports, command pipe          183.7 um    204.4 um
sc1 rewrite, DIMM ports               181.1 um    179.9 um
sc0 range match, tracker              61.0 um     54.9 um
sc0 cell table, queue                 24.9 um     27.2 um
log, its two banks                    29.4, 85.1  32.0, 80.3
===================================== =========== =========

============================== ======================= =======================
figure                         r031                    r035
============================== ======================= =======================
repair cells                   15,444, 1,138.71 um2    13,714, 985.17 um2
of which rebuffering           8,996                   5,830
clock buffers and gates        1,993, 456.05 um2       2,018, 454.94 um2
clock wire                     62,182.9 um             55,545.2 um
signal wire                    934,215.2 um            887,947.4 um
standard-cell area             15,190 um2              15,063.60 um2
============================== ======================= =======================

Two other ways were tried in scratch clones on r034's placement and given up: a slew aim of 52 ps
and 60 ps at the registers for the core trees (the tree builder's own aim was 42 ps at SS) gave
smaller leaf buffers and 194.74 mW with the threshold recovery at 60 ps, but the new trees moved
the hold cells and the routes, and the router's wire rose to 953,240 and 955,927 um, over the goal;
at 52 ps, shift-mode hold at SS missed by 5.1 ps in the flow's final report.

What went unchecked here: the estimates are the placement tool's power report, not the sign-off's;
the hold-cell goal is untouched by this change (297.11 um2, listed as open).
