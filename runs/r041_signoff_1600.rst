r041: whole sign-off at 1.6 GHz with the record
===============================================

``signoff run signoff/potto_mfi_6400.toml -j 8 --record`` on r039's database, in the clone of
r040 after it had taken 4ef7762 (the 1.6 GHz workload) and d07d7b1 (documents), with an empty
``signoff/pending``. The run took 30.5 minutes (wall clock) and gave::

    PASS  slack        39 of 39 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  goals        9 of 9 items passed
            hold_slack_ns pass 0.00626 (at least 0)
            setup_slack_ns pass 0.009817 (at least 0)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS potto_mfi_6400: 30 passed; not applicable: frozen, antenna, levels, record

The power check ran the bench's workload on the routed netlist at the grade's clock
(``+period_ns=0.625``). A first run of the power check with the configuration's old workload,
the run at 666.7 ps, failed as it should: the workload must run clk_core at the period that the
mode signs off.

========================================= ================ ================
figure (sign-off)                         r040, 1.5 GHz    r041, 1.6 GHz
========================================= ================ ================
setup slack, worst of SS, TT, FF          +41.1 ps         +9.8 ps (func SS)
hold slack, worst                         +6.3 ps          +6.3 ps (func FF)
worst setup path                          sc1 host write   the same path
                                          data, port
                                          register to C1
power on the workload                     194.49 mW        202.50 mW
of which SRAMs, clock, leakage            147.1, 13.7,     152.0, 14.7,
                                          2.5 mW           2.5 mW
IR drop, VDD and VSS                      1.00%, 1.00%     1.05%, 1.07%
clock slew at the registers, TT           35.1 ps          35.1 ps
wire length                               947,259 um       947,259 um
DRC violations                            0                0
========================================= ================ ================

Release 1.2's database gave -12.1 ps here (r038). The worst path at 1.6 GHz, sc1's host
write-data bit 112 from its port register to C1, has +17.5 ps in the flow's timing of the same
database, so sign-off reads it 7.7 ps worse; the flow's own worst at 1.6 GHz is +15.0 ps, the
threshold recovery's floor. Every other item of the sign-off, from the bench, coverage, mutants
and faults to the crossings, equivalence, DRC and LVS, passes as at 1.5 GHz.

Release 1.3's goals in this configuration are met: setup at SS at least 0, hold at least 0, and
the workload power at 1.6 GHz reported (202.50 mW).
