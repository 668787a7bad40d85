r051: whole sign-off of release 1.5 at 1.6 GHz with the record, and the project's own checks
============================================================================================

The second configuration of the same ``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
signoff`` as r050, ``signoff/potto_mfi_6400.toml``, on r049's database. It took about 100 minutes
(wall clock; the whole make run took 200 minutes) and gave::

    PASS  slack        39 of 39 items passed
            setup/func/SS pass 0.008951 ns (at least 0), u_sc1.u_host.wrdata[119]$_DFF_P_/QN to u_sc1.u_pipe.c1_wrdata[119]$_DFF_P_/D
            output_setup/func/SS pass 0.028359 ns (at least 0), u_sc1.u_host.host_rddata[97]$_DFF_P_/QN to host_sc1_rddata[97]
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       12 of 12 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS potto_mfi_6400: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks then passed in the same make run: the floorplan check (9 of 9,
utilization 62.9%), the shift simulation (``SCAN SHIFT PASS: 16 chains, 1680 shift cycles``), the
four-state reset check in both power-up orders (``CONTROL OUTPUTS PASS``), the final check (32 of
32), the abstract check (``PASS abstract: 1552 pins, size 221.724 x 224.37``), and equivalence of
the routed netlist with the RTL (``EQUIVALENT``). ``make signoff`` exited 0.

========================================= ================ ================
figure (sign-off, 1.6 GHz)                release 1.4 r047 r051
========================================= ================ ================
setup slack, worst of SS, TT, FF          +14.1 ps         +9.0 ps (func SS)
hold slack, worst                         +6.4 ps          +7.7 ps (func FF)
power on the workload                     202.68 mW        204.64 mW
of which SRAMs, clock, leakage            152.0, 14.0,     152.0, 15.1,
                                          2.4 mW           2.5 mW
IR drop, VDD and VSS                      1.10%, 1.09%     1.02%, 1.13%
wire length                               943,952 um       976,407 um
DRC violations                            0                0
========================================= ================ ================

The worst path at 1.6 GHz is sc1's host write-data bit 119 from its port register to C1, the
same hop as at 1.5 GHz and in release 1.4, now 5.1 ps narrower. The flow's final report reads
that hop at +15.0 ps and its worst path, sc1's host read-data output bit 97, at +7.3 ps; sign-off
reads the output at +28.4 ps. Every other item passes as at 1.5 GHz, the same mutant surviving
(r050).

CI then passed on a fresh clone of f9ca55e, the signed-off commit, with an empty ``HOME``: 12 of
12 steps in 3,648 s, slower than release 1.4's 1,821 s because it ran beside the last hour of
this sign-off, and the same final DEF as this run's (md5 4e7f0142...).
