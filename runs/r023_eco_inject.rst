r023: injection arm ECO on the 1.0 database
===========================================

``make THREADS=8 final gds views`` at 0cccadd from an empty build folder rebuilt release 1.0.
Its committed text views came out identical, so it is the database of r018 and r021. The ECO
stage (``make THREADS=8 eco1_final eco1_views``, at 50d5b32) then read that database, rewired
45 spare cells and routed the nets that it touched. On this database the centre of sc1's
range-match registers lies 154 um from the centre of its other registers outside the port bands,
the figure that the README gives.

Cause. The ``INJECT`` register of release 1.1 had to be built from the spare cells without
moving a cell. The first plan put the lookup gate on the output of each ``cmd_lookup``
register, decoded 0x008 in the cycle of ``decode`` and wrote the register in the next one.

Fixes, each judged on the routed result with the flow's extraction:

=============================================================== ===============
layout                                                          func SS setup
=============================================================== ===============
gate on ``cmd_lookup`` output, decode and write in one cycle    -271.2 ps
decode registered as ``inject_select``                          -191.7 ps
gate on the D input, write registered as ``inject_write``       -18.5 ps
answer path takes its spares first, flops beside the bridge     -3.5 ps
inverter of each taken-over input beside its gate               +6.2 ps
BUFx2 on the long flop outputs, for slew                        +6.4 ps
=============================================================== ===============

The first layouts failed on two paths. The register bit ran about 110 um from a DFFHQNx1 into
the lookup path, whose slack was 110 ps, and the write crossed four spare groups in eight x1
stages. Gating the D input gives the bit a whole cycle, registering the decode and the write
gives each its own cycle, and the order and places of the spares keep the answer path, whose
slack is least, inside two groups.

The layout at +6.2 ps then failed sign-off's electrical check in a partial run: the write
strobe's DFFHQNx1 drove its two selects over about 80 um, and four pins read 371 ps of slew at
SS against the 320 ps limit. The flow's own report had shown the same, and the final check did
not read it, so it now does (items ``electrical_MODE_CORNER``). A BUFx2 beside the strobe's flop,
and on each register bit one beside the flop and one halfway to its subchannel, now drive the
long wires, and no pin is over a limit at any corner. The worst path at SS, +6.4 ps, runs from a
bridge address register, which the decode now also loads, to a subchannel's register read
data.

Spare cells taken (45 of 672, from 12 groups), as the stage lists them in
``build/eco1/route/eco_cells.tsv``:

================ ====================== ========== ======= =======
gate             spare                  cell       x (um)  y (um)
================ ====================== ========== ======= =======
inject_select_n  spare_south_west_2_10  DFFHQNx1      68.8    47.1
inject_write_n   spare_sc1_6_10         DFFHQNx1      69.9   111.6
inject_n0        spare_sc1_2_10         DFFHQNx1      51.4    44.1
inject_n1        spare_south_west_1_10  DFFHQNx1      70.2    29.0
access           spare_south_west_2_5   NOR2x1        67.3    47.7
read_n           spare_south_west_2_4   NAND2x1       66.4    47.7
refuse           spare_sc1_4_6          NOR2x1        60.4    19.8
refuse_n         spare_sc1_4_0          INVx2         58.4    20.4
read_data0       spare_south_west_2_8   OAI22x1       67.3    47.1
read_data1       spare_sc1_6_8          OAI22x1       68.7   112.5
read_data_n0     spare_south_west_2_1   INVx2         65.8    46.6
read_data_n1     spare_sc1_6_1          INVx2         65.6   111.9
lookup0          spare_sc0_11_6         NOR2x1       162.8   158.1
lookup1          spare_sc1_11_5         NOR2x1       182.9   116.0
lookup_n0        spare_sc0_11_1         INVx2        161.2   157.8
lookup_n1        spare_sc1_11_1         INVx2        181.7   116.5
inject_far_n0    spare_sc1_2_2          BUFx2         47.3    44.7
inject_far_n1    spare_south_west_1_2   BUFx2         69.1    29.6
inject_mid_n0    spare_sc1_5_2          BUFx2        102.8   101.1
inject_mid_n1    spare_sc1_18_2         BUFx2        113.8   102.5
access_n         spare_south_west_2_0   INVx2         65.1    46.6
write_next       spare_south_west_2_6   NOR2x1        66.6    47.4
write_enable     spare_sc1_6_0          INVx2         65.2   110.8
write_hold_n     spare_sc1_6_2          BUFx2         66.2   111.6
hold0            spare_sc1_2_7          AOI22x1       49.0    44.4
hold1            spare_south_west_1_7   AOI22x1       69.9    29.8
reset_n0         spare_sc1_2_6          NOR2x1        48.5    44.4
reset_n1         spare_south_west_1_5   NOR2x1        70.3    28.8
inject_next0     spare_sc1_2_1          INVx2         47.0    44.7
inject_next1     spare_south_west_1_0   INVx2         69.0    29.0
high_pair0       spare_south_west_3_3   NAND2x1      100.2    96.0
high_pair1       spare_sc1_6_3          NAND2x1       66.5   111.6
high_pair2       spare_sc1_6_4          NAND2x1       66.4   112.2
high_pair3       spare_south_west_3_4   NAND2x1      100.5    96.3
high_pair4       spare_sc0_8_3          NAND2x1       75.9   121.1
high_pair5       spare_sc0_8_4          NAND2x1       76.1   121.6
address3         spare_south_west_3_0   INVx2         99.4    96.0
low_pair         spare_sc1_5_3          NAND2x1      103.1   100.3
high_quad0       spare_sc1_5_5          NOR2x1       103.6   100.6
high_quad1       spare_sc0_8_6          NOR2x1        77.0   121.1
high_quad2       spare_sc0_8_5          NOR2x1        76.4   121.6
low_true         spare_sc1_5_1          INVx2        102.7   100.3
select_half0     spare_sc0_9_3          NAND2x1       96.9   126.8
select_half1     spare_sc0_9_4          NAND2x1       97.6   126.8
select           spare_sc0_9_5          NOR2x1        97.6   127.0
================ ====================== ========== ======= =======

Each flop was checked to reach ``clk_core`` through buffers and inverters alone. The stage
rerouted the 81 nets whose pins changed. On the 42-cell layout, sign-off's frozen check counted
89 nets rerouted, its 77 and neighbours that the router moved, and found no change in ports,
pins, pin order, outline, placement, base layers or clock tree. r024 gives the check on the
final layout.

Timing before and after, the flow's reports on extracted parasitics (worst slack in ps):

======= ======== ============== ============== ============== ==============
mode    corner   1.0 setup      ECO setup      1.0 hold       ECO hold
======= ======== ============== ============== ============== ==============
func    SS       +16.8          +6.4           +18.6          +18.6
func    TT       +85.5          +85.5          +11.2          +11.2
func    FF       +116.7         +116.7         +5.8           +5.8
shift   SS       +4621.9        +4621.3        +5.9           +6.4
shift   TT       +4744.8        +4744.4        +11.2          +11.2
shift   FF       +4810.1        +4809.6        +6.3           +6.3
======= ======== ============== ============== ============== ==============

The router left no violation and no antenna fault, and the project's final check passed all 21
items, with 45 spares counted in use. The ECO's netlist is equal to the patched RTL: eqcheck
proved it in 13 s, once its copy of the netlist gave the four spare flops the RTL's register
names. Without the names it found no relation between the registers within 600 s, with either
synthesis's stages as hints, in mode reset or in mode settled. On a copy in which sc0's lookup
gate takes sc1's bit (``make eco1_equiv_case``), it ends without an answer rather than with a
trace, which fails the job as it must but gives no counterexample. The sign-off command's
equivalence checks (``equiv`` and ``rtl``) passed on the 42-cell netlist in a partial run.

Not checked here: the whole sign-off of the ECO, which r024 runs. The committed views of
release 1.1 have the LEF, pin table and hold report of 1.0. The SDCs differ only in their
reference pins (the scan ports' in func, every port's in shift), because the routing moved the
clock arrivals, and the register nearest the mean changed.
