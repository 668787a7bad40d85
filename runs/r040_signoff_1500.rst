r040: whole sign-off at 1.5 GHz with the record
===============================================

``signoff run signoff/potto_mfi.toml -j 7 --record`` on r039's database, in a clone at c9e2e04
with the views of that database copied in (committed as 3ea7179) and an empty
``signoff/pending``. The run took 38.7 minutes (wall clock) and gave::

    PASS  slack        39 of 39 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  goals        10 of 10 items passed
            power_mw pass 194.49 (at most 198.77)
            hold_slack_ns pass 0.00626 (at least 0)
            setup_slack_ns pass 0.041092 (at least 0)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS potto_mfi: 30 passed; not applicable: frozen, antenna, levels, record

========================================= ================ ================
figure (sign-off, 1.5 GHz)                release 1.2 r036 r040
========================================= ================ ================
setup slack, worst of SS, TT, FF          +20.0 ps         +41.1 ps (func SS)
hold slack, worst                         +3.6 ps          +6.3 ps (func FF)
hold slack in shift, SS, TT, FF                            +11.7, +8.3, +8.4 ps
wire length                               942,141 um       947,259 um
power on the workload                     194.87 mW        194.49 mW
of which SRAMs, clock, leakage            147.1, 13.8 mW   147.1, 13.7, 2.5 mW
IR drop, VDD and VSS                      1.18%, 1.00%     1.00%, 1.00%
clock slew at the registers, TT           31.0 ps          35.1 ps
cell area                                 15,063.6 um2     15,039.8 um2
placed cells                              93,452           92,268
synthesized cells                         79,004           77,257
coverage, lines and branches              100%, 99.63%     100%, 99.63%
mutants caught, all and control logic     100%, 100%       100%, 100%
DRC violations                            0                0
========================================= ================ ================

The worst setup path at 1.5 GHz is a host write-data bit of sc1 from its port register to C1
(+41.1 ps), one of sc1's long port hops; at 1.6 GHz the same layout keeps +15 ps in the flow. The
worst hold is the APB write data at FF (+6.3 ps), whose budget counts from the mean arrival of
``pclk``. Release 1.3's goals in this configuration are met: workload power 194.49 mW against at
most 198.77 mW, and hold at least 0.

Release 1.2's own goals (wire, power and setup against release 1.1, r024) belonged to that
release and are kept in r036; this configuration no longer holds them.

The project's own checks passed on the same build (r039). Not run here: the 1.6 GHz
configuration, which r041 signs off on the same database.
