r025: release run of release 1.1
================================

``make THREADS=8 SIGNOFF_JOBS=7 release`` in a fresh clone of main with an empty build folder
and an empty ``HOME``. The clone was made at a6f64c9, where ``make THREADS=8 final gds views
eco1_source eco1_synth eco1_final eco1_views`` built the 1.0 database and the ECO on it in
550 s, and was then fast-forwarded to f890b90, which adds only the run record r024 and its
figures in ``runs/``. Every stage was up to date, so the release target went straight to the
sign-off. It ran both configurations at the release bars and the project's own checks on both
databases, in 4,756 s, and ended with exit 0.

::

   SIGNOFF PASS potto_mfi: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS potto_mfi_eco1: 32 passed; not applicable: antenna, levels

Both records were compared, 20 of 20 items each: the 1.0 configuration against the figures of
r019, the ECO's against those of r024. The ECO's frozen check again found the change metal only
(7 of 7 items), and its goals, four faults, timing, DRC, LVS, IR drop, equivalence and bench all
passed.

======================================== ===================== =====================
project's own check                      1.0 database          ECO database
======================================== ===================== =====================
floorplan and scan targets               9 passed, 0 failed    as 1.0 (unchanged)
shift simulation, 16 chains              SCAN SHIFT PASS       SCAN SHIFT PASS
control outputs known after reset        CONTROL OUTPUTS PASS  CONTROL OUTPUTS PASS
final check (router, slack, electrical,  21 passed, 0 failed   21 passed, 0 failed
hold budget, spares)
eqcheck, netlist against the RTL         EQUIVALENT            EQUIVALENT, 13.7 s
======================================== ===================== =====================

Sign-off figures: setup slack +19.1 ps and hold slack +5.6 ps in both, 195.39 mW, 49,748 um2
die, 91,344 placed cells, no DRC or router violation. The reset check of the ECO ran on the
patched RTL, and the floorplan check is not run again on the ECO, whose placement the frozen
check holds to that of 1.0.

CI (``.ci/run``) then ran in a fresh clone at e1d09f4, the commit that adds this record, with an
empty build folder and an empty ``HOME``: 15 steps passed, 0 failed, in 837 s on the otherwise
idle machine (r022 gives the steps).
