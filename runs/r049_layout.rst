r049: the layout of release 1.5
===============================

``make THREADS=8 final gds views`` at 4a882f6, the RTL of the fault-queue repair, with the flow,
floorplan, pins, grid and tree of release 1.4 unchanged. Every stage ran again from synthesis
(about 60 minutes wall clock, the ECO 20 of them, beside a sign-off function run on 4 more
threads). This is the database that the sign-off runs r050 (1.5 GHz) and r051 (1.6 GHz) judge.

.. image:: layout.png

The queue now keeps window flags for each of its eleven buffered entries and drops every passed
entry in one cycle. That added 2,263 synthesized cells (79,603 against 77,340), 3,559 cells in
the final database and 0.6 points of utilization (62.9% placed and stitched in the floorplan check, within 59 to 65%).
The rewrite and queue paths end at +15.0 ps at 1.6 GHz, where the threshold recovery stops, as
in release 1.4.

r048, the same flow on the first version of the repair (before the head of the queue was let go
one cycle early), was stopped at the bench: its queue run failed and the RTL changed. Its final
reports read +46.7 ps at 1.5 GHz and +5.7 ps at 1.6 GHz (host_sc1_ca[16] into its port
register), hold +2.9 ps (shift FF), and the hold cells of the PHY-input row at 158.50 um2, over
its budget of 150. Those figures show how far the repair and hold cells move between two
placements of nearly the same netlist. r049 meets every row.

Flow timing of the final database (worst slack, ps; every TNS is 0):

================ ============== ============== ==============
mode             SS setup, hold TT setup, hold FF setup, hold
================ ============== ============== ==============
func (1.5 GHz)   +37.6, +19.9   +121.6, +12.9  +166.8, +6.5
func_6400        +7.3, +19.9    +99.5, +12.9   +139.1, +6.5
shift            +4546, +13.3   +4663, +12.9   +4722, +6.5
================ ============== ============== ==============

======================================== ================= =================
figure                                   release 1.4, r045 r049
======================================== ================= =================
synthesized cells                        77,340            79,603
cells in the final database              94,189            97,748
hold and delay cells, each grade         367.97 um2        393.09 um2 (2.54%)
SLVT share                               6.31%             7.36%
clk_core insertion and skew, SS          322.8, 30.3 ps    314.2, 25.4 ps
clk_phy insertion and skew, SS           288.6, 9.9 ps     282.1, 9.6 ps
clk_core insertion and skew, FF          221.2, 26.2 ps    214.7, 24.8 ps
clk_phy lead at the crossings, SS and FF 25.1, 12.5 ps     27.4, 15.5 ps
crossing offset, 1.5 GHz, SS to FF       125.1 to 166.3 ps 128.6 to 161.8 ps
crossing offset, 1.6 GHz, SS to FF       114.7 to 155.9 ps 118.2 to 151.4 ps
SRAM clock leads, SS                     14.4 to 34.2 ps   21.5 to 32.4 ps
router violations, overflow              0, 0              0, 0
======================================== ================= =================

The worst path at 1.6 GHz is an output, sc1's host read-data bit 97 from its port register to
the pin, at +7.3 ps: three hold buffers and an output buffer of the hold kind lie on it, which
the hold repair at FF put there. At 1.5 GHz the worst path is sc1's C2 write data into the DIMM
output latch (+37.6 ps). Every final check passes (32 of 32, ``make final_check``), and every
hold-cell budget row is met at both grades, the PHY-input row at 119.29 of 150 um2.

Run at 4a882f6 with ``make THREADS=8 final gds views``; the final DEF's md5 begins 4e7f0142.
