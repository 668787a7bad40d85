r016: scan chains by clock gate
===============================

``make THREADS=4 views`` at the stitch of ef28974, on the r015 build folder, with the tree
stage's wire estimate still that of r013.

Cause. The hold-cell report of r015 charged 4,951 cells (289.79 um2) to SI pins in shift. Over
all chain hops of r013, 98% of the hops that took a cell were under 5 um long. What they shared
was a change of clock-gate branch: 2,671 of the 10,096 hops between two gates of one quadrant
needed cells, and 747 of the 887 hops between quadrants, against none of the 6,505 hops within
one leaf. Inside a tree's run the chain followed the Hilbert order alone, so neighbouring flops
belonged to different ones of the 209 clock gates.

Fix. Within each tree's run, the flops of one clock gate, or of one quadrant where no gate
drives them, now follow each other in Hilbert order.

===================================== ============== ==============
figure                                r015           r016
===================================== ============== ==============
SI pins and scan ports, hold cells    4,951          300
  area (um2)                          289.79         17.70
hold cells in all (um2)               578.26         334.44
share of the cell area                3.79%          2.21%
placed wire, HPWL after stitch (um)   784,535        824,797
global route                          no overflow    no overflow
router violations                     0              0
func setup WNS, SS (ps)               +24.4          +11.9
hold WNS, worst of all (ps)           +6.8 (FF)      +3.8 (shift, SS)
===================================== ============== ==============

The scan wires grew by 40 mm of half-perimeter, 5% of the placed wire, and global routing still
ended without overflow and detailed routing without a violation. The clock figures of r016 at
SS, measured again on its final database after the quadrant report was added: ``clk_core``
299.8 ps insertion and 26.7 ps skew, ``clk_phy`` 269.0 and 9.0 ps, crossing offset 129.7 to
155.4 ps, SRAM leads -19.2 to 62.9 ps.
