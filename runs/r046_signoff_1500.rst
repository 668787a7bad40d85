r046: whole sign-off of release 1.4 at 1.5 GHz with the record
==============================================================

``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` at 9d94d22, whose layout is
r045's (the flow found every stage up to date), with an empty ``signoff/pending``. The first
configuration, ``signoff/potto_mfi.toml``, took about 50 minutes (wall clock) and gave::

    PASS  bench        18 of 18 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    PASS  goals        10 of 10 items passed
            power_mw pass 194.66 (at most 198.38)
            hold_slack_ns pass 0.006383 (at least 0)
            setup_slack_ns pass 0.045406 (at least 0)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS potto_mfi: 30 passed; not applicable: frozen, antenna, levels, record

The faults check applied all eleven fault patches, and the bench caught each: the four of release
1.3 in their runs, and the seven of release 1.4 (the crossing of release 1.3, the notice that only
holds a new access, the answer dropped at a reset's first edge, the target write cancelled by a
reset, transient hits in write records, the staging register without reset, and the read latency
fixed at lookup) in reset_core, log, tables and queue.

========================================= ================ ================
figure (sign-off, 1.5 GHz)                release 1.3 r040 r046
========================================= ================ ================
setup slack, worst of SS, TT, FF          +41.1 ps         +45.4 ps (func SS)
hold slack, worst                         +6.3 ps          +6.4 ps (func FF)
hold slack in shift, SS, TT, FF           +11.7, +8.3,     +9.2, +10.7, +6.8 ps
                                          +8.4 ps
wire length                               947,259 um       943,952 um
power on the workload                     194.49 mW        194.66 mW
of which SRAMs, clock, leakage            147.1, 13.7,     147.1, 13.1, 2.4 mW
                                          2.5 mW
IR drop, VDD and VSS                      1.00%, 1.00%     1.04%, 1.02%
clock slew at the registers, TT           35.1 ps          29.0 ps
cell area                                 15,039.8 um2     15,224.5 um2
placed cells                              92,268           94,189
synthesized cells                         77,257           77,322
coverage, lines and branches              100%, 99.63%     100%, 99.65%
mutants caught, all and control logic     100%, 100%       100%, 100%
DRC violations                            0                0
========================================= ================ ================

The worst setup path at 1.5 GHz is again sc1's host write-data hop from its port register to C1
(bit 71). The workload power is 0.17 mW over release 1.3's and within the goal. The one branch
that the bench does not reach is the saturation of ``LOG_DROPPED`` (``rtl/event_log.v`` line 154),
as in release 1.3.
