r021: release run
=================

``make THREADS=8 release`` in a fresh clone, at the release bars, which a run cannot combine with ``--record``. The clone was made at 368b240 and its empty build
folder filled by ``make THREADS=8 final gds views``. After the record of r019 was committed
(ddaa6c8, which changes ``runs/signoff.csv`` alone), the clone was brought to ddaa6c8 and
``make THREADS=8 release`` started there: every stage of the flow hashes the content of its
inputs, none had changed, so make redid nothing and went to the sign-off at the release bars
(``signoff run signoff/potto_mfi.toml -j 4 --release``) and the project's own checks. The
build equals r018 and r019 byte for byte (the final DEF and every committed view). The run took
9,160 s, 40 minutes of it beside a CI run.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  grid         7 of 7 items passed, 305 s
   PASS  crossings    7 of 7 items passed, 983 s
   PASS  equiv        6 of 6 items passed, 1070 s
   PASS  lvs          7 of 7 items passed, 1106 s
   PASS  electrical   13 of 13 items passed, 2772 s
   PASS  parasitics   3 of 3 items passed, 2776 s
   PASS  slack        39 of 39 items passed, 2789 s
   PASS  corners      11 of 11 items passed, 2793 s
   PASS  bench        17 of 17 items passed, 2824 s
   PASS  power        6 of 6 items passed, 3482 s
   PASS  coverage     3 of 3 items passed, 4146 s
   PASS  macros       15 of 15 items passed, 4242 s
   PASS  ir           2 of 2 items passed, 4292 s
   PASS  exceptions   3 of 3 items passed, 5233 s
   PASS  constrained  19 of 19 items passed, 5237 s
   PASS  clocks       19 of 19 items passed, 5237 s
   PASS  sdc          23 of 23 items passed, 5245 s
   PASS  rtl          6 of 6 items passed, 5299 s
   PASS  routing      5 of 5 items passed, 5947 s
   PASS  gatesim      22 of 22 items passed, 6933 s
   PASS  drc          3 of 3 items passed, 7759 s
   PASS  mutants      2 of 2 items passed, 7989 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1026 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS potto_mfi: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's figures with those of r019 in ``runs/signoff.csv``.
The project's own checks passed: floorplan 9 of 9, final check 15 of 15, shift of all 16 chains, control outputs known after reset, equivalence of the final netlist with the RTL.

This is release 1.0: commit ddaa6c8, tagged v1.0.
