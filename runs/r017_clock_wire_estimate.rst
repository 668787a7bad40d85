r017: clock wires priced as extracted
=====================================

``make THREADS=8 final gds views`` at bd31be1, from an empty build folder in a fresh clone.

Cause. The tree stage balanced the trees on an estimate that the routed layout did not bear
out. The layout tool's placement estimate ignores the separate clock wire setting, so every
clock net was priced at the signal value of 32.3 ohm/um and 0.173 fF/um. Compared on r013's
final database, the 117 um tap of the sc0 way 1 SRAM read:

============================ =========== ========= =========== =========== ============
parasitics                   wire C (fF) R (kohm)  wire (ps)   tap (ps)    slew (ps)
============================ =========== ========= =========== =========== ============
tree-stage estimate          20.24       3.78      103.6       125.7       236
extracted                    17.41       1.23      43.7        65.1        102
============================ =========== ========= =========== =========== ============

Length (1.005 of the estimate), the SRAM pin and the driver agreed, and the price per micron did
not. The fit of ``scripts/clock_wire_rc.py`` on r013 gives 11.0 and 10.6 ohm/um on M6 and M7,
21.9 ohm/um and 0.148 fF/um as the mean by length over all clock wire, and 16 ohm a via (the
table is in the specification, section Clock tree). Setting the clock wires to these values
changed no net's estimate, so the tree stage now reads the kit's extraction rules instead, which
the fit reproduces.

Figures at SS, tree stage (estimate) against extracted:

================================= ================= =================
figure                            tree stage        extracted
================================= ================= =================
clk_core insertion, mean, skew    313.7, 282.0,     294.4, 261.6,
                                  15.3              18.7
clk_phy insertion, mean, skew     288.9, 263.9, 8.7 270.4, 246.8, 9.2
crossing offset                   130.7 to 155.7    135.1 to 157.9
SRAM clock leads                  1.9 to 33.3       2.0 to 35.1
================================= ================= =================

Before, in r013: SRAM leads of -18.2 to 30.3 ps at the tree stage (the tap procedure's own
figures) came out 4.3 to 70.9 ps extracted, 60 ps apart on the sc0 way 1 SRAM. Now the two
stages agree within 2 ps on every SRAM, and the tree stage reads every latency about 20 ps high. Sixteen of the eighteen
leads lie within 10 to 50 ps. The sc0 ways 0 and 3 keep 2.0 and 5.2 ps: their taps were taken
from nets within 60 um that missed the lead, which r018 mends in the tap procedure.

Other figures: func setup WNS +28.1, +84.2 and +115.8 ps at SS, TT and FF. Hold WNS +20.4,
+12.1 and +5.6 ps in func, and +0.8, +12.1 and +7.0 ps in shift. No router violation, hold
cells 265.44 um2 (1.77% of the cell area), 672 spare cells.
