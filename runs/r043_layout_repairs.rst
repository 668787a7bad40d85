r043: first layouts of the release 1.4 repairs
==============================================

``make THREADS=8 final gds views`` from synthesis on, at 8089958 (the first RTL repair: the core
reset notice, write records of stuck hits only, the staging register's reset and matching at the
current ``READ_LATENCY``) and again at 92e5ce6 (the acknowledge taken at a reset's first edge and
the target write across a reset). The floorplan, regions, pins, power grid, tree structure and
every flow setting are those of release 1.3 (r039). Each run took about 20 minutes on 8 threads.

Both layouts closed in the flow's own timing at every corner of the three modes, with no router
violation and no overflow, so the repairs needed no change of the back end. The 1.6 GHz margin is
thinner than release 1.3's +15.0 ps:

================================= ================= ================= =================
flow figure (ps)                  r039 (1.3)        8089958           92e5ce6
================================= ================= ================= =================
setup at SS, 1.5 GHz              +46.4             +27.9             +37.7
setup at SS, 1.6 GHz              +15.0             +7.0              +8.8
hold, worst mode and corner       +0.9 (shift FF)   +6.5 (func FF)    not kept
hold and delay cells              289.88 um2        339.45 um2        337.26 um2
SLVT share                        6.55%             7.88%             7.68%
================================= ================= ================= =================

The worst 1.6 GHz path of 8089958 in the flow was a Gray timestamp bit into its synchronizer,
+7.0 ps against its bound of half a core period: three hold cells (HB4xp67 and two HB1xp67,
172 ps at SS) sit on it for shift-mode hold, because ``clk_ts`` reached the Gray register at
170.7 ps at FF while ``clk_core`` reached the synchronizers at 207.7 ps. A timing-only sign-off of
that database at 1.6 GHz (``signoff run signoff/potto_mfi_6400.toml --only timing``) passed all
39 items: the worst path was sc1's host write-data bit 33 from its port register to C1 at
+7.7 ps, as in release 1.3 (r041, +9.8 ps), and the Gray bit read +10.8 ps there. The clock tree
was therefore left as it is.

Neither database is signed off: the review of the crossing that followed changed the RTL again
(b374b60), and r044 lays that out.
