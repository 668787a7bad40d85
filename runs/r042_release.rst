r042: release run of release 1.3
================================

``make THREADS=8 SIGNOFF_JOBS=8 release`` in a fresh clone of 8b4c015, the commit that records
r041, with an empty build folder. It rebuilt the layout from synthesis, signed it off at the
release bars in both configurations, one after the other, and ran the project's own checks. The
whole run took 6,341 s and ended with exit status 0.

The routed DEF is the one of r039 (md5 926b3069...), as the CI run of d07d7b1 on its own clone had
also built it. The sign-off gave::

    PASS  goals        10 of 10 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS potto_mfi: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS potto_mfi_6400: 31 passed; not applicable: frozen, antenna, levels

with the figures of r040 and r041: setup +41.1 ps at 1.5 GHz and +9.8 ps at 1.6 GHz, hold
+6.3 ps at both, 194.49 and 202.50 mW on the workload, 947,259 um of wire. The project's own
checks passed: floorplan 9 of 9, the final check 31 of 31 at both grades, all 16 chains flushed
with no mismatch, 1,255 samples of the control outputs after reset with none unknown, the
abstract check (1,552 pins, 221.724 x 224.37 um), and the routed netlist proved equal to the RTL.

Release 1.3 is 8b4c015, tagged ``v1.3``.

CI on the release record commit a20e42b: ``.ci/run`` in a clean clone with an empty ``HOME``
passed 12 of 12 steps in 1,974 s (the flow to GDS 1,228 s of it), over the 30 minutes that CI
aims at; the same steps on d07d7b1 had taken 1,275 s while a sign-off ran beside them.
