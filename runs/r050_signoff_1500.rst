r050: whole sign-off of release 1.5 at 1.5 GHz with the record
==============================================================

``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` at f9ca55e, whose layout is
r049's (the flow found every stage up to date), with an empty ``signoff/pending``. The first
configuration, ``signoff/potto_mfi.toml``, took about 95 minutes (wall clock) and gave::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
            branches pass 99.306 % (at least 90), 286 of 288 covered; not rtl/event_log.v:154 (cond_then), rtl/subchannel.v:549 (cond_then)
    PASS  slack        39 of 39 items passed
            setup/func/SS pass 0.040226 ns (at least 0), u_sc1.u_host.wrdata[119]$_DFF_P_/QN to u_sc1.u_pipe.c1_wrdata[119]$_DFF_P_/D
            hold/func/FF pass 0.007687 ns (at least 0), apb_pwdata[5] to u_apb.req_wdata[5]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
            note: survivor 105 (control): rtl/fault_queue.v:141: '(write_index == i[3:0]) & occupied[i]' stuck at 0 in '(write_index == i[3:0]) & occupied[i] & ~leaving[i]', in the logic of u_sc1.u_queue.full
    PASS  faults       12 of 12 items passed
    PASS  goals        10 of 10 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS potto_mfi: 30 passed; not applicable: frozen, antenna, levels, record

The faults check applied all twelve fault patches, and the bench caught each, among them the
rewritten patch of the read latency fixed at lookup and the new one that drops passed queue
entries one at a time (queue run).

One control mutant survives: it turns off the fault queue's full guard. The guard cannot act
with ``READ_LATENCY`` in range, because an entry stays at most about 74 phases and entries are at
least 8 apart, so at most ten of the queue's twelve places are ever taken (interface, Queue
depth). No test of the interface can reach it, and the guard stays as the specification's
protection. The new uncovered branch is the saturation of ``STALE_ENTRIES`` at 0xFFFF, which now
adds several drops in one cycle; like that of ``LOG_DROPPED``, the bench does not reach it.

========================================= ================ ================
figure (sign-off, 1.5 GHz)                release 1.4 r046 r050
========================================= ================ ================
setup slack, worst of SS, TT, FF          +45.4 ps         +40.2 ps (func SS)
hold slack, worst                         +6.4 ps          +7.7 ps (func FF)
hold slack in shift, SS, TT, FF           +9.2, +10.7,     +8.1, +9.9, +8.3 ps
                                          +6.8 ps
wire length                               943,952 um       976,407 um
power on the workload                     194.66 mW        196.50 mW
of which SRAMs, clock, leakage            147.1, 13.1,     147.1, 14.1, 2.5 mW
                                          2.4 mW
IR drop, VDD and VSS                      1.04%, 1.02%     0.98%, 1.06%
clock slew at the registers, TT           29.0 ps          34.6 ps
cell area                                 15,224.5 um2     15,496.9 um2
synthesized cells                         77,322           79,585
coverage, lines and branches              100%, 99.65%     100%, 99.31%
mutants caught, all and control logic     100%, 100%       100%, 95%
DRC violations                            0                0
========================================= ================ ================

The worst setup path at 1.5 GHz is sc1's host write-data hop from its port register to C1 (bit
119), as in release 1.4. The workload power is 1.84 mW over release 1.4's (0.9%) and within the
goal of 198.55 mW; the queue's window flags are recomputed every cycle, and the clock power grew
by 1.0 mW. The wire length grew by 3.4%.
