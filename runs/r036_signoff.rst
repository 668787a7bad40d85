r036: whole sign-off of release 1.2 with the record
===================================================

``make THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record signoff`` at 220dcf2 on r035's database
(the flow found every stage up to date), with ``signoff/pending`` holding only the project's own
row on hold cells. The sign-off run took 2,902 s and gave::

    PASS  slack        39 of 39 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  goals        11 of 11 items passed
            wire_length_um pass 9.4214e+05 (at most 9.4355e+05)
            power_mw pass 194.87 (at most 195.39)
            setup_slack_ns pass 0.019971 (at least 0.0191)
            hold_slack_ns pass 0.00357 (at least 0)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS potto_mfi: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks passed on the same build: floorplan 9 of 9, final 22 of 22 with
``release_hold_area`` pending (297.11 um2 against 274.79), all 16 chains flushed with no
mismatch (1,680 shift cycles), 1,255 samples of the control outputs after reset with none
unknown, the abstract check (1,552 pins, 221.724 x 224.37 um), and the routed netlist proved
equal to the RTL.

========================================= ============== ============== ==============
figure (sign-off)                         release 1.1    r032           r036
                                          (r024)
========================================= ============== ============== ==============
setup slack, worst of SS, TT, FF          +19.1 ps       +28.3 ps       +20.0 ps (func SS)
hold slack, worst                         +5.6 ps        +3.9 ps        +3.6 ps (shift SS)
wire length                               943,555 um     995,121 um     942,141 um
power on the workload                     195.39 mW      197.15 mW      194.87 mW
of which SRAMs, clock                     147.2 mW       147.1, 15.3 mW 147.1, 13.8 mW
IR drop, VDD and VSS                      1.11%, 1.07%   1.14%, 1.01%   1.18%, 1.00%
clock slew at the registers, TT                                         31.0 ps
cell area                                                15,190.3 um2   15,063.6 um2
placed cells                                             94,815         93,452
DRC violations in 106 windows             0              0              0
========================================= ============== ============== ==============

Every goal of release 1.2 in the sign-off is met, but each by a small margin: the wire by
1,415 um (0.15%), the power by 0.52 mW (0.27%) and the setup slack by 0.9 ps. The flow's own
setup figure at SS was +22.2 ps. The hold-cell target of the project stays open
(``signoff/pending``).
