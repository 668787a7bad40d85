r037: release run of release 1.2
================================

``make THREADS=8 SIGNOFF_JOBS=7 release`` in a fresh clone of a68c35d with an empty build
folder, 4,597 s. The flow rebuilt r035's database to the same DEF (md5 5e8229a4...) and
942,120 um of router wire, and the sign-off at the release bars gave::

    PASS  goals        11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS potto_mfi: 31 passed; not applicable: frozen, antenna, levels

The project's own checks passed on the same build: floorplan 9 of 9, final 22 of 22 with
``release_hold_area`` pending, all 16 chains flushed (1,680 shift cycles), 1,255 samples of the
control outputs after reset with none unknown, the abstract check (1,552 pins, 221.724 x
224.37 um), and the routed netlist proved equal to the RTL. Release 1.2 is a68c35d, tagged
``v1.2``.
