r013: quadrant balance with margin
==================================

``make THREADS=8 final gds views`` with the quadrant balance of 02dbc4e, built in a folder of its
own on the tree of 445bc25 with the flow scripts of 02dbc4e, and confirmed at 02dbc4e, where make
found every stage up to date but the clock checks, which it ran again.

Diagnosis. After the SRAM taps of r011 the remaining clk_core skew came from the balance of the
four quadrants. Each delay cell in front of a quadrant buffer loads the shared trunk less than
the buffer it precedes, so the quadrant measured latest before any cell went in ended 5.5 ps
early; and a whole delay cell of 12 to 24 ps put two quadrants 11 ps past a target that they
had missed by 8. The balance now measures the latest quadrant anew before each quadrant, and
gives the quadrant buffer and the last delay cell the sizes that land nearest the target; the
four quadrant means then lie within 2 ps of each other at the tree stage.

================================= ============ ============ ============ =========
figure                            SS           TT           FF           limit
================================= ============ ============ ============ =========
func setup WNS (ps)               +14.3        +109.6       +133.6       >= 0
func hold WNS (ps)                +18.6        +10.6        +6.0         >= 0
shift setup WNS (ps)              +4701.9      +4790.4      +4839.2      >= 0
shift hold WNS (ps)               +18.6        +10.6        +6.0         >= 0
clk_core insertion (ps)           300.8        238.4        207.2        380
clk_core skew (ps)                28.1         21.8         22.6         60
clk_phy insertion (ps)            265.3        211.8        184.1        380
clk_phy skew (ps)                 10.4         8.4          8.2          60
crossing offset, falling edge     122.7-152.4  132.2-157.2  136.9-160.7  106.7-226.7
================================= ============ ============ ============ =========

Before (r011 at SS): clk_core skew 39.7 ps, insertion 309.5 ps. After: no router violation, no
overflow, no ECO round, hold cells 518.29 um2 (3.40% of 15,247.50 um2), SLVT 10.49% of cells,
95,245 cells without taps and fill; the final check passes its 13 checks.

The sign-off command's timing, electrical, clock, constraint, routing and IR checks were run on
this database (``--only``, a run of their own, with the pending list of 02dbc4e): slack 39 of 39
(setup +18.6 ps, hold +5.4 ps), electrical 13 of 13 and clocks 19 of 19 pass; routing and the
constraint check pass every item of the design, and failed only on the pending rows of the
router violations and the scan-port constraints, under which nothing failed any more (1d86a87
removed them); the static drop is 1.11% on VDD and 1.07% on VSS.

Open: the SRAM clock leads at SS run from 4 to 71 ps against the planned 30 ps. The far SRAMs
(the sc0 tag ways and the W1 column) are tapped high in the tree with long wires, which the
estimate at the tree stage overprices (130 um: 128 ps estimated, 55 ps routed), so they arrive
early. Hold into them is met.

.. image:: route_r013.png
