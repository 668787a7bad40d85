r019: whole sign-off of r018 with a new record
==============================================

In a fresh clone at 8e5da99, ``make THREADS=8 final gds views`` from an empty build folder, then
``signoff run signoff/potto_mfi.toml -j 4 --record`` on that build. The flow gave r018 again
byte for byte (the final DEF, the timing summaries, the chain list, the hold-cell report and
every committed view). The project's own checks passed on the same build: floorplan 9 of 9,
shift of all 16 chains, control outputs known after reset, final check 15 of 15 and the
equivalence of the final netlist with the RTL. The sign-off run took 8,581 s, beside the three
DRC draws of r020 and a CI run.

The run's checks and its verdict:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 92 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  grid         7 of 7 items passed, 489 s
   PASS  crossings    7 of 7 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 1328 s
   PASS  equiv        6 of 6 items passed, 1352 s
   PASS  bench        17 of 17 items passed, 2628 s
   PASS  electrical   13 of 13 items passed, 2671 s
   PASS  parasitics   3 of 3 items passed, 2678 s
   PASS  slack        39 of 39 items passed, 2688 s
   PASS  corners      11 of 11 items passed, 2690 s
   PASS  power        6 of 6 items passed, 3276 s
   PASS  ir           2 of 2 items passed, 3851 s
   PASS  coverage     3 of 3 items passed, 4362 s
   PASS  rtl          6 of 6 items passed, 4695 s
   PASS  exceptions   3 of 3 items passed, 5014 s
   PASS  constrained  19 of 19 items passed, 5016 s
   PASS  clocks       19 of 19 items passed, 5016 s
   PASS  sdc          23 of 23 items passed, 5019 s
   PASS  macros       15 of 15 items passed, 5344 s
   PASS  routing      5 of 5 items passed, 5688 s
   PASS  gatesim      22 of 22 items passed, 6319 s
   PASS  drc          3 of 3 items passed, 7576 s
   PASS  mutants      2 of 2 items passed, 7786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 784 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS potto_mfi: 30 passed; not applicable: frozen, antenna, levels, record

====================================== =================== =================
figure                                 r014 (on r013)      r019 (on r018)
====================================== =================== =================
setup slack, func SS (ps)              +18.6               +19.1
hold slack, worst (ps)                 +5.4 (FF)           +5.6 (func FF)
IR drop VDD, VSS                       1.11%, 1.07%        1.11%, 1.07%
power on the workload (mW)             195.97              195.39
of which SRAMs (mW)                    147.2               147.2
cell area (um2)                        15,247.5            14,941.7
placed cells                           95,245              91,344
wire length (um)                       926,257             941,523
exceptions, endpoints they cover       17, 288             15, 284
DRC violations in 106 windows          0                   0
coverage, lines and branches           100%, 99.63%        100%, 99.63%
mutants                                30/30, 20/20        30/30, 20/20
====================================== =================== =================

The two exceptions fewer are the ``clk_core`` to ``clk_ts`` scan clause that r015 removed. The
one branch not covered is still the saturation of the dropped-record count at
``rtl/event_log.v`` line 154. ``runs/signoff.csv`` holds the run's 18 figures, against which
the release run compares its own.
