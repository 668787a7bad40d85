r024: whole sign-off of the ECO, with the record
================================================

``signoff run signoff/potto_mfi_eco1.toml -j 6 --record`` at 50d5b32, on the ECO database of
r023 (45 spare cells, built by ``make eco1_final eco1_views``). The run took 2,739 s and wrote the
ECO configuration's 18 figures to ``runs/signoff.csv``. The 1.0 configuration was signed off on
the rebuilt 1.0 database of the same build just before, in 3,900 s, beside other jobs:
SIGNOFF PASS with 31 checks passed and its record compared, 20 of 20.

::

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  faults       4 of 4 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS potto_mfi_eco1: 31 passed; not applicable: antenna, levels, record

Figures of the sign-off command, 1.0 on its own database and the ECO on its:

=============================== ================ ================
figure                          1.0              1.1 (ECO)
=============================== ================ ================
setup slack, func SS            +19.1 ps         +19.1 ps
hold slack, func FF             +5.6 ps          +5.6 ps
hold slack, shift SS            see r019         +8.2 ps
static IR drop                  1.11%            1.11%
power, workload                 195.39 mW        195.39 mW
placed cells                    91,344           91,344
cells added, removed, moved     (none frozen)    0, 0, 0
cells resized                   (none frozen)    0
nets rerouted                   (none frozen)    96, goal at most 100
lines, branches covered         100%, 99.63%     100%, 99.63%
mutants caught                  100%             100%
DRC, router violations          0, 0             0, 0
=============================== ================ ================

The frozen check finds the ports, pins, pin order, outline, placement, base layers and clock tree
of the 1.0 database unchanged, so the change is metal only. It counts 96 nets rerouted, the 81
that the ECO stage changed and neighbours that the router moved. The sign-off timing puts the
worst func SS path elsewhere than the flow's (+6.4 ps in r023, from a bridge address register),
and its worst slack is that of 1.0. The bench ran its twelve runs, ``inject`` among them, on the
patched RTL and on both netlists, and every fault of the configuration, the ECO's own among them,
turned its check from pass to fail.

Not checked: none of the checks failed or was skipped; antenna has no rules in the kit, and
the record was written, not compared. The SRAM timing and power are estimates, as in 1.0.
