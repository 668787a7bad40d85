r045: the layout of release 1.4
===============================

``make THREADS=8 final gds views`` at 77450a8: the RTL of b374b60 as in r044, and an ECO stage
that repairs the scan ports against 30 ps more external delay. Synthesis, placement, the clock
tree and the route are r044's, since their inputs are unchanged, and the ECO and the final stage
ran again (9.3 minutes for the ECO on 8 threads). This is the database that the sign-off runs r046
(1.5 GHz) and r047 (1.6 GHz) judge.

.. image:: layout_release_1.4.png

The scan ports needed no new cell: the ECO's timing with the wider margin kept the threshold
recovery off their paths, and the final report reads every scan output above +15 ps at 1.6 GHz.
Every final check passes (32 of 32, ``make final_check``), with the SLVT share now held at the
final database too.

Flow timing of the final database (worst slack, ps; every TNS is 0):

================ ============== ============== ==============
mode             SS setup, hold TT setup, hold FF setup, hold
================ ============== ============== ==============
func (1.5 GHz)   +46.4, +22.3   +138.7, +13.5  +180.2, +6.8
func_6400        +15.0, +22.3   +109.4, +13.5  +145.7, +6.8
shift            +4566, +14.8   +4695, +13.5   +4760, +5.9
================ ============== ============== ==============

======================================== ================= =================
figure                                   release 1.3, r039 r045
======================================== ================= =================
synthesized cells                        77,275            77,340
cells in the final database              92,268            94,189
cell area                                15,040 um2        15,224 um2
hold and delay cells, each grade         289.88 um2        367.97 um2 (2.42%)
SLVT share                               6.55%             6.31%
clk_core insertion and skew, SS          321.6, 21.6 ps    322.8, 30.3 ps
clk_phy insertion and skew, SS           288.0, 9.5 ps     288.6, 9.9 ps
clk_core insertion and skew, FF          213.0, 15.4 ps    221.2, 26.2 ps
clk_phy lead at the crossings, SS and FF 26.1, 13.0 ps     25.1, 12.5 ps
crossing offset, 1.5 GHz, SS to FF       127.3 to 163.8 ps 125.1 to 166.3 ps
crossing offset, 1.6 GHz, SS to FF       116.9 to 153.4 ps 114.7 to 155.9 ps
SRAM clock leads, SS                     21.9 to 33.5 ps   14.4 to 34.2 ps
router violations, overflow              0, 0              0, 0
======================================== ================= =================

Every hold-cell budget row is met at both grades. The hold cells grew by 78 um2, most of it in
shift mode between the trees; the budget of 7% of the cell area keeps 4.58 points to spare.
