r031: the floorplan of release 1.2
==================================

``make THREADS=8 final gds views`` at abbcb9a in the committed build folder, and again from the
ECO stage at d97d0dc, which gives the three reset inputs back their buffers (r032), with the floorplan
of r030's last row: sc0's SRAMs south-west of its logic, the log banks and sc1's cell and slot
ways in the west columns, sc1's tag ways side by side at the corner of its L, three placement
regions fencing global placement, the tree at the core centre and SLVT local trees. This is the
database that the sign-off run r032 signs off.

.. image:: layout_r031.png

Release 1.1's layout, drawn the same way from its ECO database:

.. image:: layout_release_1.1.png

Flow figures against release 1.1 (r023 for the ECO's flow figures, r018 for its clock) and the
fold-in on the old floorplan (r026):

========================================= ================ ============== ===============
figure                                    release 1.1      r026           r031
========================================= ================ ============== ===============
func setup WNS at SS, TT, FF              +6.4 ps at SS    +27.7, +86.6,  +21.0, +154.3,
                                                           +113.2 ps      +192.9 ps
func hold WNS at SS, TT, FF                                +19.7, +11.7,  +21.8, +12.4,
                                                           +5.5 ps        +5.3 ps
shift hold WNS at SS, TT, FF                               +8.6, +11.9,   +8.6, +3.9,
                                                           +6.5 ps        +6.4 ps
router wire length                        943,555 um       968,668 um     995,120 um
router violations                         0                0              0
clk_core insertion, skew at SS            294.6, 17.8 ps   307.1, 31.7 ps 336.2, 23.3 ps
clk_phy insertion, skew at SS             270.2, 10.1 ps   268.8, 9.8 ps  305.3, 8.1 ps
crossing offset at SS                     134.5 to 158.3   130.2 to 158.2 121.6 to 153.0 ps
SRAM clock leads at SS and FF             14.8 to 35.5,                   22.8 to 33.2,
                                          -8.5 to 28.0 ps                 6.3 to 21.3 ps
hold and delay cells                      274.79 um2       286.85 um2     298.60 um2 (1.97%)
SLVT cells                                12.12%           10.40%         12.30%
========================================= ================ ============== ===============

Placement against the regions and the data flow, from ``make placement_compare`` with release
1.1's ECO database as the base (``scripts/placement_report.tcl``). Every unit of each subchannel
has 91 to 100% of its named cells inside its region, but sc0's overlay with 73.8%, whose logic
stands round the corner of its SRAM row. Four sc1 units have their centre outside the L, because
the centre of cells spread along an L falls inside its bend; 98.5 to 100% of their cells are
inside it. Distances between unit centres and to the SRAMs that each unit reads:

===================================== =========== =========
from, to                              release 1.1 r031
===================================== =========== =========
sc1 range match, tracker              269.1 um    67.7 um
sc1 cell table, its four ways         29.5 to     22.2 to
                                      113.7 um    101.5 um
sc1 overlay, tag and slot ways        55.0 to     31.3 to
                                      106.8 um    115.4 um
sc1 host ports, command pipe          78.3 um     183.7 um
sc1 rewrite, DIMM ports               29.2 um     181.1 um
sc0 range match, tracker              126.7 um    61.0 um
sc0 cell table, its four ways         69.4 to     14.6 to
                                      123.6 um    60.5 um
sc0 overlay, tag and slot ways        67.5 to     38.9 to
                                      232.2 um    80.9 um
sc0 cell table, queue                 86.9 um     24.9 um
log, its two banks                    15.8, 32.4  29.4, 85.1
===================================== =========== =========

Repair and clock cells and wire, from the same report:

============================== ======================= =======================
figure                         release 1.1             r031
============================== ======================= =======================
repair cells                   11,276, 809.77 um2      15,444, 1,138.71 um2
of which rebuffering           6,855                   8,996
clock buffers and gates        1,749, 411.45 um2       1,993, 456.05 um2
clock wire                     59,089.8 um             62,182.9 um
signal wire                    885,684.6 um            934,215.2 um
============================== ======================= =======================

sc1's command and read paths now run round sc0's corner: its command pipe stands by the DIMM
ports, 184 um from its host ports, and its rewrite by the host ports, 181 um from its DIMM
ports. Those buses and the rebuffering along them take more wire than the SRAMs' shorter
distances save, so the router's wire is 5.5% over release 1.1 and the sign-off goal on wire is
listed in ``signoff/pending``. Hold and delay cells are 8.7% over release 1.1: the shift-mode
hold between clock-gate branches takes 143.25 um2 and the PHY inputs 115.42 um2, as the trees
reach farther round the moved SRAMs. That goal, an own check (``release_hold_area``), is listed
too.

The floorplan, final, shift and reset checks pass (9, 22 with one listed, every chain flushed),
the abstract check passes (1,552 pins, 221.724 x 224.37 um, as release 1.1), and the LEF and the
pin-order view come out of this layout unchanged. The layout took 452 s of stage time on 8
threads.
