r020: three further DRC draws
=============================

``signoff run signoff/potto_mfi.toml --only drc --seed N -j 2 --out build/drc_seedN`` for N = 1, 2
and 3, side by side, on the final layout of r018 (commit b63e2bd), which the sign-off runs r019
and r021 build again byte for byte.

Cause. The sign-off DRC deck runs on 106 of the die's 529 windows of 10 um, a fifth, in each
draw, and the whole run r014 had judged only its default draw.

Three more draws were run after the last layout change. Each one took its own 106 windows and
found no violation. The markers of the rules that stock blocks break too are counted and not
judged:

=================== ======== ======== ======== ====================================
figure              seed 1   seed 2   seed 3   default draw (r019)
=================== ======== ======== ======== ====================================
windows checked     106      106      106      106
violations          0        0        0        0
stock markers       229,733  232,728  233,238  228,600
rules with markers  16       16       17       see r019
run time (s)        4,278    4,420    4,432    in the whole run
=================== ======== ======== ======== ====================================

The stock markers are nearly all via enclosure and spacing rules of the grid and the cell
layouts (V7.M8.AUX.2 about 99,000, V2.M3.AUX.2 about 50,000, V6.M7.AUX.2 about 37,000,
V5.M6.AUX.2 about 25,000 in each draw), then M1.S.2, LIG.S.4-5 and M4.S.5.

Not known: which windows two draws share. The command reports how many windows a draw takes,
not which, so the share of the die covered by the four draws together lies between 106 and
424 windows, and no figure is given for it.
