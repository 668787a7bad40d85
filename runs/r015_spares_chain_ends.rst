r015: spare cells and chain ends
================================

``make THREADS=6 final gds`` at the tree of 03ce943 and ef28974 before the stitch order by clock
gate, built on the r013 build folder, so that synthesis and placement ran again for the changed
functional constraints.

Cause. Two findings of the layout review. The specification promised spare cells that no
script placed. Chain 1 ended on a timestamp flop, so in func a ``clk_ts`` path reached
``scan_out[1]``, which the constraints time against ``clk_core``. The configuration listed that
crossing as not verified and the constraints gave it a clause of its own.

Fix. A spare stage between stitching and the clock tree places 56 groups of twelve cells (gates,
a flop and a tie cell) at the middles of equal Hilbert shares of each region's registers. The
stitch puts the run of the chain's port clock last, so chain 1 now runs ``pclk``, ``clk_ts``,
``clk_core`` and ends on a ``clk_core`` flop. The crossing entry and the ``clk_core`` to
``clk_ts`` clause are gone.

===================================== ============== ==============
figure                                r013           r015
===================================== ============== ==============
func setup WNS, SS (ps)               +14.3          +24.4
hold WNS, worst of all (ps)           +6.0 (FF)      +6.8 (FF)
router violations                     0              0
spare cells                           none           672, 74.30 um2 (0.48%)
chain 1 ends on                       ``clk_ts``     ``clk_core``
hold cells (um2)                      518.29         578.26
SRAM clock leads, SS (ps)             4.3 to 70.9    -19.2 to 71.3
===================================== ============== ==============

The sign-off command's structure, equivalence and crossing checks passed on this database
(``--only structure,crossings,exceptions,constrained,sdc,equiv``): structure 7 of 7 with no
entry for the spares, equivalence 6 of 6, crossings 7 of 7 without the removed entry. The
constraint checks of that run were stopped unfinished after 50 minutes, once the next run had
replaced the database. The whole sign-off run r019 judges them. The equivalence job of
``make equiv`` passed on the r013 netlist with a spare group added by hand, so spare flops need
no setting there.

The hold-cell report by cause, first run here, gave 420.05 um2 for the test clock in shift, of
which 289.79 um2 on SI pins (4,951 cells): neighbouring flops of a chain hung from different
clock gates. That led to r016. The SRAM leads were not yet addressed.
