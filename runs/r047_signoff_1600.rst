r047: whole sign-off of release 1.4 at 1.6 GHz with the record, and the project's own checks
============================================================================================

The second configuration of the same ``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
signoff`` as r046, ``signoff/potto_mfi_6400.toml``, on r045's database. It took about 60 minutes
(wall clock) and gave::

    PASS  slack        39 of 39 items passed
            setup/func/SS pass 0.014131 ns (at least 0), u_sc1.u_host.wrdata[71]$_DFF_P_/QN to u_sc1.u_pipe.c1_wrdata[71]$_DFF_P_/D
    PASS  ir           2 of 2 items passed
    PASS  goals        10 of 10 items passed
            power_mw pass 202.68 (at most 206.55)
            hold_slack_ns pass 0.006383 (at least 0)
            setup_slack_ns pass 0.014131 (at least 0)
    SIGNOFF PASS potto_mfi_6400: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks then passed in the same make run: the floorplan check (9 of 9), the
shift simulation (``SCAN SHIFT PASS: 16 chains, 1680 shift cycles``), the four-state reset check
in both power-up orders, the final check (32 of 32), the abstract check, and equivalence of the
routed netlist with the RTL (``EQUIVALENT``). ``make signoff`` exited 0.

========================================= ================ ================
figure (sign-off, 1.6 GHz)                release 1.3 r041 r047
========================================= ================ ================
setup slack, worst of SS, TT, FF          +9.8 ps          +14.1 ps (func SS)
hold slack, worst                         +6.3 ps          +6.4 ps (func FF)
power on the workload                     202.50 mW        202.68 mW
of which SRAMs, clock, leakage            152.0, 14.7,     152.0, 14.0,
                                          2.5 mW           2.4 mW
IR drop, VDD and VSS                      1.05%, 1.07%     1.10%, 1.09%
wire length                               947,259 um       943,952 um
DRC violations                            0                0
========================================= ================ ================

The worst path at 1.6 GHz is sc1's host write-data bit 71 from its port register to C1, the
same hop as at 1.5 GHz and in release 1.3, now 4.3 ps wider. Every other item, from the bench,
coverage, mutants and the eleven faults to the crossings, equivalence, DRC and LVS, passes as at
1.5 GHz.

CI then passed on a fresh clone of 2436743, the commit that records this run, with an empty
``HOME``: 12 of 12 steps in 1,821 s, the function checks (bench, coverage and mutants) in 452 s
beside the flow, and the same final DEF as this run's (md5 86fc9663...).
