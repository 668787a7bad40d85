r039: the layout aimed at 1.6 GHz
=================================

``make THREADS=8 final gds views`` from synthesis on, first at 64a6280 and again from the clock
tree stage at c9e2e04, whose changes to the back-end settings were comments only; both runs gave
the same figures in every final report and in the ECO log's timing summaries. This
is the database that the sign-off runs r040 (1.5 GHz) and r041 (1.6 GHz) sign off.

.. image:: layout_release_1.3.png

Cause. Release 1.2's layout misses 1.6 GHz by 12.1 ps in sign-off and by 19.5 ps in the flow's
timing, spread over every class of path, because its threshold recovery kept only 30 ps at
1.5 GHz (run r038). Nothing in the floorplan or the tree limits it.

Fix. The flow aims at the faster grade and times both:

* synthesis reads the 1.6 GHz constraints and maps at its high effort, which met 625 ps by its
  layout estimate (77,275 cells) where the default effort missed it by 35 ps (79,022 cells at
  1.5 GHz before);
* placement is timing-driven at 1.6 GHz;
* the repairs behind the tree, at global route and in the ECO stage time three modes at once,
  the functional mode of each grade and shift, each at SS and FF, so setup is repaired at
  1.6 GHz and hold in every mode;
* the threshold recovery returns LVT and SLVT cells to RVT down to 15 ps of setup slack at
  1.6 GHz, in bands from 300 ps, and keeps the clock tree's leaves in LVT.

The floorplan, regions, pins, power grid, scan chains and tree structure are those of release 1.2.

Flow timing of the final database (worst slack, ps; every TNS is 0):

================ ============== ============== ==============
mode             SS setup, hold TT setup, hold FF setup, hold
================ ============== ============== ==============
func (1.5 GHz)   +46.4, +17.4   +145.0, +13.9  +189.6, +6.6
func_6400        +15.0, +17.4   +103.3, +13.9  +147.9, +6.6
shift            +4727, +16.7   +4806, +12.6   +4853, +0.9
================ ============== ============== ==============

The 1.6 GHz setup slack at SS went from -6.8 ps at global route to +15.4 ps after its repair,
+22.8 ps once routed and extracted, and +15.0 ps after the threshold recovery, which stops there
by design. The setup class report of every mode and corner lists no failing endpoint, so the
clock-gate enable that was release 1.2's worst path at 1.6 GHz now meets it.

Shift-mode hold at FF reads +0.9 ps in the final report, which times shift alone, but +8.6 ps in
the ECO stage, which times the three modes in one session. The port budgets follow the tree's
mean arrival, and with several scenes the layout tool takes one reference register for all of
them, so the shift ports' hold differs by a few picoseconds between the two sessions. The
sign-off run r040 gave +8.4 ps for shift at FF and +6.3 ps as the worst hold of any mode.

======================================== ================= =================
figure                                   release 1.2, r035 r039
======================================== ================= =================
synthesized cells                        79,022            77,275
placed cells after repair                93,452            92,268
placement repair buffers and inverter    (removed in r034) 2,684 and 602
pairs taken out behind the tree
LVT and SLVT cells returned to RVT        9,783             11,605
clock leaves in LVT                      1,405             1,332
SLVT share                               5.92%             6.55%
hold and delay cells, each grade         297.11 um2        289.88 um2 (1.93%)
clk_core insertion and skew, SS          318.5, 28.5 ps    321.6, 21.6 ps
clk_phy insertion and skew, SS           286.2, 14.8 ps    288.0, 9.5 ps
clk_core insertion and skew, FF          215.1, 20.2 ps    213.0, 15.4 ps
clk_phy lead at the crossings, SS and FF                   26.1, 13.0 ps
crossing offset at SS, 1.5 GHz           117.5 to 152.3 ps 127.3 to 154.5 ps
crossing offset at SS, 1.6 GHz           107.1 to 141.9 ps 116.9 to 144.1 ps
crossing offset at FF, 1.5 GHz           138.2 to 160.5 ps 144.6 to 163.8 ps
crossing offset at FF, 1.6 GHz           127.8 to 150.1 ps 134.2 to 153.4 ps
SRAM clock leads, SS                     18.0 to 31.7 ps   21.9 to 33.5 ps
router violations, overflow              0, 0              0, 0
======================================== ================= =================

The 1.6 GHz figures of release 1.2 are derived from its 1.5 GHz offsets less 10.4 ps. Every
hold-cell budget row is met at both grades, and the rows are the same at both, since no hold
check in the block is harder at 1.5 GHz (specification, Speed grades). The hold cells of the PHY
inputs now fall under shift mode in the report's attribution, because in this layout shift
needed more of them than the functional modes did (test clock in shift 251.45 um2 of its
350 um2 budget).

Run times on 8 threads: synthesis 34 s, placement 44 s, clock tree 174 s, routing 130 s, ECO
534 s, of which about 7 minutes are the threshold recovery's timing updates.

The project's own checks passed on this database: floorplan 9 of 9, the final check 31 of 31
(both grades' setup, hold and electrical limits at every corner, each grade's hold-cell rows and
the spare cells), all 16 chains flushed, the reset check, the abstract check (1,552 pins,
221.724 x 224.37 um, the same as release 1.2) and the routed netlist's equivalence with the RTL.

Not checked here: power, IR drop and the rest of the sign-off, which r040 and r041 give.
